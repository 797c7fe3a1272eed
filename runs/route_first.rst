First routed layouts
====================

These runs took both revisions from their placed databases (RTL 66da61d with
the read-ready region of ac8c868) through the clock tree, routing, the ECO and
the final views, first on copies and then with ``make final-final`` and
``make final-base``. Detailed routing finished with no violations in every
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
gate has to sit behind the tree's first levels), which is an RTL change. It
is left open.

Results
-------

Figures are from the final stage on extracted wires (slack at SS for setup,
FF for hold), with runtimes of the make stages on 8 threads. The hold cells
are those that repair added at the tree, at global routing and in the ECO;
the trial run's cause is in the record on hold cells after the clock tree.

===========================  ==================  ==================
Figure                       final               base
===========================  ==================  ==================
Setup, slow (SS)             -61.0 ps, 1 end     -24.1 ps, 1 end
Setup, fast (FF)             +115.8 ps           +127.3 ps
Hold, slow (SS)              +22.4 ps            +13.2 ps
Hold, fast (FF)              +5.5 ps             +1.4 ps
clk_core skew, SS / FF       44.0 / 26.0 ps      31.6 / 24.3 ps
Bank local skew, SS / FF     31.1 / 20.2 ps      24.8 / 16.6 ps
Hold cells                   21,190              16,748
Standard cells               88,604              74,864
Cell area                    15,400 um2          13,479 um2
Utilization                  57.1%               50.0%
Overflow, router violations  0, 0                0, 0
SLVT cells                   4.4%                2.5%
Runtime (tree, route, ECO,   51, 93, 13, 13 s    42, 64, 16, 11 s
final)
===========================  ==================  ==================

Standard cells and cell area leave out taps, fill and decap cells; the skew
is the spread of arrival over every clk_core clock pin, and the bank skew the
worst spread between a bank's two macros and the 164 registers that feed
them, against a goal of about 15 ps. The GDS merge took about two minutes a
revision. These runs were made at commit 7c73c0e on the placed databases of
66da61d with ac8c868.

What was not checked: shift-mode timing is seen only in sign-off, since the
flow times functional mode; the local bank skew exceeds its goal at the slow
corner in every bank but bank 4 (final) and needs no extra hold cells only
because hold repair covers it; DRC and LVS by the KLayout decks were not run
here.
