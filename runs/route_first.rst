First routed layouts
====================

These runs took both revisions from their placed databases (RTL 66da61d with
the read-ready region of ac8c868, and for the last base run RTL 1020017)
through the clock tree, routing, the ECO and the final views, first on copies
and then with ``make final-final`` and ``make final-base``. Detailed routing finished with no violations in every
run, global routing had no overflow, and the tree kept clk_core within 27 to
45 ps over all of its clock pins, SRAMs included.

Stage faults met on the way
---------------------------

Filler placement stopped with ``[ERROR DPL-0050] No fillers found for
SLVTN``. The filler must match the implant of its neighbours, so the fill
list now holds the filler and decap cells of all three threshold flavours.
They are placed before detailed routing, because the decap cells carry M1
obstructions that the router must see.

The routed timing first equalled the global-route estimate to the picosecond.
Extraction results reach the timer only through a SPEF
(``LPN-0014 Timing and power keep their estimates until write_spef and
read_spef bring them this extraction``), so every stage now writes the SPEF
and reads it back for both corners.

The ECO's first run padded 2,847 hold cells for one endpoint at -0.13 ps,
because hold repair at a margin of 0 also pads ends that meet narrowly. The
hold margin at global routing went from 5 to 10 ps, which left the final
revision's ECO nothing to mend. A hold cell placed 87 um below the SRAM pin
that it drives (``hold35599``, 416 ps slew against 320) showed that hold
repair can break slew limits, so repair of slew and load now runs again after
hold repair at global routing, and the ECO mends any pin over its limit.

The first sign-off timing run on the routed final (``signoff run
signoff/tbs_final.toml --only slack,electrical,clocks``) found three faults of
the layout besides the setup miss below:

=============================  ===========================================  ==================================
Item                           Report                                       Fix
=============================  ===========================================  ==================================
electrical slew/func/SS        91 pins over; worst ``u_fill_in.data_q[126]  scan_en and test_mode nets are
                               /SE`` 0.5338 ns (at most 0.32)               repaired with the case lifted
removal/shift/SS, TT, FF       -0.012 ns, ``rst_fabric_n`` to               a delay cell ahead of each reset
                               ``u_fabric_reset_sync.stage[1]/RESETN``      synchronizer's reset pins
electrical (ports)             ports that switch need a buffer of their     ``buffer_ports`` before the tree
                               own
=============================  ===========================================  ==================================

The flow times functional mode only, where scan_en and test_mode are held by
case analysis, so repair never looked at their nets, and the removal check of
the reset synchronizers is cut by a false path. Both show only in shift mode.

The second sign-off run (commit 7c73c0e) passed electrical, 13 of 13 items,
but the removal misses grew to -18.6 ps at SS. The delay cells were gone:
setup repair at the tree takes out buffers that functional timing does not
need, and the reset path has over a nanosecond to spare there::

  rst_fabric_n (in)                               0.0647
  input22011/Y (HB1xp67_ASAP7_75t_L)              0.0882
  u_fabric_reset_sync.stage[1]$_DFF_PN0_/RESETN   0.0897
  slack                                          -0.0138 (VIOLATED)

The delay cells are now set dont_touch as soon as they are wired.

Setup miss at the fill-side clock gate
--------------------------------------

One path misses setup at the slow corner in every run, from the ``fill_valid``
port to the enable of the root fill-side clock gate::

  clock network delay (propagated)     447.83   (launch: port budget counts from the registers' mean)
  input external delay                 455.00
  u_fill_gate.u_icg/ENA                959.80
  clock network delay (propagated)      85.61   (capture: the gate's own clock pin, near the root)
  library setup time                   -68.94
  slack                                -61.04 (VIOLATED)

The gate's clock pin is reached about 360 ps before the registers, and the
port budget of 455 ps counts from the registers' mean arrival, so only about
90 ps are left for the port, the enable logic and the gate's 69 ps setup
time. Layout can't close this: the enable has to come from a register (or the
gate has to sit behind the tree's first levels), which is an RTL change.
Commit 1020017 made it: the gate now takes registered enables only, and the
base revision routed with it meets setup by 25.4 ps. The routed final below
predates that commit.

Results
-------

The routed layouts in the build folders come from flow commit 0b3f747. The
final revision was placed at 66da61d with ac8c868, so its fill-side gate is
still fed from ``fill_valid``; the base was synthesized and placed again with
1020017, whose registered enables close that path. Figures are from the final
stage on extracted wires (setup at SS and FF, hold at SS and FF), with
runtimes of the make stages on 8 threads. The hold cells are those that repair
added at the tree, at global routing and in the ECO.

===========================  ==================  ==================
Figure                       final               base
===========================  ==================  ==================
Setup, slow (SS)             -58.9 ps, 1 end     +25.4 ps
Setup, fast (FF)             +116.9 ps           +124.9 ps
Hold, slow (SS)              +17.7 ps            +26.6 ps
Hold, fast (FF)              +3.0 ps             +3.9 ps
clk_core skew, SS / FF       44.9 / 24.3 ps      47.5 / 26.6 ps
Bank local skew, SS / FF     30.7 / 15.3 ps      26.8 / 17.3 ps
Hold cells                   21,142              18,850
Standard cells               88,580              76,762
Cell area                    15,394 um2          13,710 um2
Utilization                  57.1%               50.8%
Overflow, router violations  0, 0                0, 0
SLVT cells                   4.1%                0.8%
Runtime (tree, route, ECO,   60, 111, 14, 15 s   39, 68, 11, 16 s
final)
===========================  ==================  ==================

Standard cells and cell area leave out taps, fill and decap cells; the skew
is the spread of arrival over every clk_core clock pin, and the bank skew the
worst spread between a bank's two macros and the 164 registers that feed
them, against a goal of about 15 ps. The GDS merge took about two minutes a
revision. The router's own check of the finished wiring (``drt::check_drc``)
found nothing, and the antenna check found nothing because the ASAP7
technology LEF has no antenna rules.

Sign-off timing on this final (``--only slack,electrical,clocks -j 4``):

==========  ========================================================================
Check       Result
==========  ========================================================================
electrical  PASS, 13 of 13 items
slack       FAIL, 44 of 45: setup/func/SS -55.7 ps, ``fill_valid`` to
            ``u_fill_gate.u_icg/ENA``, 1 of 54,828 endpoints; hold and removal pass
            in both modes at all corners (func FF hold +0.4 ps in the first run)
clocks      not finished: its port audit at SS had reached 591 of the
            ports after 14 minutes, at about 40 a minute, and the run was
            stopped; the check stands as failed until it is run to its end
==========  ========================================================================

What was not checked: shift-mode timing is seen only in sign-off, since the
flow times functional mode; the local bank skew exceeds its goal at the slow
corner and is covered by hold repair, not by the tree; DRC and LVS by the
KLayout decks were not run here. The paths through the SRAMs rest on their
typical-only view and are estimates.
