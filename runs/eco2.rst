ECO 2 on the final with ECO 1: refused writes to read-only registers
===================================================================

ECO 2 refuses a write to a read-only register with the ERROR response, records it in the new sticky bit
ERROR[2] and sets the ID to 0x5442_5303 (the Intrados-TBS interface, section AHB-Lite registers). It is built
in metal alone on the final with ECO 1, from the spare cells of the final's layout (the plan, section Spare
cells and ECO 2; runs/spares.rst). This record gives the trials of the ECO 2 stage, the figures of the frozen
check, the spares used, the slacks of the new and changed paths, the port buffer of ``ahb_hwdata[2]``, and the
mask list. Every figure comes from the layouts of one working build with the scripts as committed at 010f6a7
(``make final-final_eco2`` on the final with ECO 1 of runs/spares.rst), and from partial sign-off runs on them
named where they are given. Release 1.2 has not been run.

The cone from synthesis
-----------------------

The patched module tbs_ahb_regs, synthesized with only the spare masters free (``make eco2-cone``), has 376
cells and 14 registers, proved by synthesis's self-check. scripts/eco2_cone.py lists the new register
``read_only_error`` and 24 cells ahead of it:

::

    eco2_cone: read_only_error, 24 cells (6 INVx2_ASAP7_75t_R, 8 NAND2xp5_ASAP7_75t_R, 8 NOR2xp33_ASAP7_75t_R,
    2 OAI22xp5_ASAP7_75t_R), 17 boundary nets

The boundary nets are 14 ports (``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, ``ahb_hwrite``,
``ahb_haddr[11:2]``), ``ahb_hwdata[2]``, the synchronized fabric reset and the QN of ``data_phase_clear``. The
decode is nine gates deep from ``ahb_haddr[2]`` to the register. We tried the same synthesis for speed, with a
clock and the bus budgets and with tighter input delays, and got 23 to 30 cells, with the same depth of nine in
the build whose depth we counted, so the area build stands.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - spare choice
     - result (flow, extracted, SS setup and FF hold)
   * - 1
     - each gate takes the free spare of its master nearest the middle of the cells that it meets, in the
       listing's order; the refuse term has a NAND of its own
     - 36 spares, 72 nets; setup -373.0 ps into the spare flop, -369.3 ps at ``ahb_hrdata[2]`` and -86.7 ps
       through the refuse term. The port buffers of ``ahb_haddr[3:2]`` are HB1xp67 delay cells and drove
       18 fF (slew 411 ps, 206 ps), and spares up to 44 um apart drove up to 13 fF each (206 ps for a
       NAND2xp5)
   * - 2
     - first choice as in trial 1, then moves and swaps of spares while the sum of the nets' bounding boxes
       shrinks; the refuse term shares the cone's NAND of ``ahb_haddr[3:2]``
     - 35 spares, 72 nets; setup -104.9 ps into the spare flop, the rest met. A released net's bounding box
       spans its released pins, so it barely moves when a new pin moves, and the deep decode kept its long
       wires
   * - 3
     - as trial 2, but a released net counts the distance from each new pin to its nearest released pin, and
       each net is weighted by the square of the number of gates on the longest path through it
     - 35 spares, 71 nets; setup +40.8 ps and hold +6.11 ps over the whole block, the new paths 44.3 ps and
       more (below)

The stage's log of trial 3:

::

    eco2: 35 gates on spares, weighted wire 87990 um at first, 50891 um after 3 rounds
    eco2: ahb_hwdata[2] buffered by spare_08_buf2_1
    eco2: ERROR[2] is spare_09_sdfh, clocked by clknet_leaf_2_clk_fabric
    eco2: 1 loads of eco1_net_address5_range take the refuse term; ID bit 0 bypasses eco1_hrdata_id_0
    eco2: spare_09_sdfh ahead of u_cdc.snap_copy\[154\]$_DFF_P_ in its chain, longest chain 685 flops
    eco2: 35 spares used, farthest pin 64.5 um from its spare
    eco2: 71 nets to route again
    eco2 detailed route: 0 violations
    final slow setup: worst slack 40.84 ps
    final fast hold: worst slack 6.11 ps

Spares used
-----------

34 gates and one flop from six clusters: 07, 08, 09 and 10 in channel 0 level with the west pins, and 13 and
14 in channel 1. The distance is from the spare to the farthest pin that it connects to
(build/final_eco2/layout/reports/eco2_spares.rpt).

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - function
     - spare
     - master
     - farthest pin (um)
   * - ERROR[2] register
     - spare_09_sdfh
     - SDFHx1
     - 44.0
   * - ``ahb_hwdata[2]`` port buffer
     - spare_08_buf2_1
     - BUFx2
     - 28.6
   * - refuse term (AOI22, inverter)
     - spare_08_aoi22, spare_07_inv2_1
     - AOI22xp5, INVx2
     - 43.2, 24.1
   * - read-back (7 gates)
     - spare_07_nor2_1, spare_13_nor2_0, spare_13_nor2_1, spare_13_nand2_0, spare_13_inv2_0, spare_13_aoi22,
       spare_08_inv2_0
     - NOR2xp33 (3), NAND2xp5, INVx2 (2), AOI22xp5
     - 1.5 to 44.0
   * - cone of the register (24 gates)
     - clusters 07, 08, 09, 10 and 14
     - INVx2 (6), NAND2xp5 (8), NOR2xp33 (8), OAI22xp5 (2)
     - 1.0 to 64.5

By master: 11 NOR2xp33, 9 NAND2xp5, 9 INVx2, 2 AOI22xp5, 2 OAI22xp5, 1 BUFx2 and 1 SDFHx1. The 11 NOR2 gates
take all eight NOR2xp33 of clusters 07 to 10, which is why channel 1's clusters are used.

New and changed paths
---------------------

Worst slack through each new or changed end, in the stage's timing on its extraction
(build/final_eco2/layout/reports/eco2_paths.rpt):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - end
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ERROR[2] register D (spare_09_sdfh)
     - 176.1
     - 68.6
     - 561.2
     - 22.7
   * - ``ahb_hrdata[2]``
     - 169.1
     - 268.7
     - 537.4
     - 120.3
   * - ``ahb_hrdata[0]`` (ID bit 0)
     - 353.5
     - 217.8
     - 619.2
     - 101.7
   * - through the refuse term into the released decode
     - 44.3
     - 370.5
     - 492.0
     - 161.1

The refuse term's path is the closest: from ``ahb_haddr[2]`` through the spares and the released OR5 into the
response state, 44.3 ps at SS.

``ahb_hwdata[2]`` beside ``ahb_hwdata[1]``
------------------------------------------

Hold at FF from each port, with its minimum input delay of 0 at the reference register's clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - port
     - path
     - FF hold (ps)
     - SS hold (ps)
   * - ``ahb_hwdata[2]``
     - spare BUFx2, OAI22, INVx2, OAI22 into ERROR[2]
     - 22.7
     - 68.6
   * - ``ahb_hwdata[1]``
     - its released BUFx2 into ``u_cdc.ctrl_held[1]``
     - 14.4
     - 36.7

Both meet the 5 ps goal, so no spare was needed as a delay.

Frozen check and sign-off checks
--------------------------------

``signoff run signoff/tbs_final_eco2.toml --only frozen,structure,equiv,rtl,slack,electrical,clocks`` on this
layout (a partial run, not a sign-off):

::

    PASS  structure    7 of 7 items passed, 47 s
    PASS  frozen       6 of 6 items passed, 180 s
    PASS  rtl          6 of 6 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  electrical   13 of 13 items passed, 548 s
    PASS  slack        45 of 45 items passed, 552 s
    PASS  clocks       16 of 16 items passed, 3204 s
    figures: period_ns=0.90909 setup_slack_ns=0.043644 hold_slack_ns=0.006103

Its figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 154; setup slack
43.6 ps and hold slack 6.10 ps over every mode and corner (hold 6.10 ps in both modes at FF, 13.1 ps at TT and
19.9 ps at SS); clk_core skew 37.0 ps.

The frozen check kept ports, placement, base layers, pins, pin order and outline against the final with ECO 1
with an empty except list. equiv matched the spare flop, which holds ERROR[2] under its spare name, with the
fresh synthesis's ``read_only_error`` without a setting. The check counted 154 nets rerouted, 35 of them new,
against the 71 that the stage routed again, since the router also reroutes some neighbours; the goal on nets
rerouted is set at 300, about twice that.

The own checks passed 7 of 7 on this layout (``make own-checks-final_eco2``), the scan shift included, which
shifts through the spare flop in its chain. The pin comparison of the base against it found no difference, and
the read-back of its views (``make readback-final_eco2``) came within 2.76 ps at SS and 2.02 ps at FF over
2,358 ports.

Mask list
---------

``make mask-list``, this layout's GDS against the final with ECO 1's:

::

    Differing layers: 12
    layer    metal/via    polygons        area_um2   texts  name
    20/0     yes               348        1.802250       0  M2 drawing
    21/0     yes               248        0.080352       0  V1 drawing
    25/0     yes               475        0.153900       0  V2 drawing
    30/0     yes               422        4.964328       0  M3 drawing
    35/0     yes               399        0.172368       0  V3 drawing
    40/0     yes               294        4.711416       0  M4 drawing
    45/0     yes               190        0.109440       0  V4 drawing
    50/0     yes               182       10.586088       0  M5 drawing
    55/0     yes               165        0.126720       0  V5 drawing
    60/0     yes               180       14.436512       0  M6 drawing
    65/0     yes               193        0.197632       0  V6 drawing
    70/0     yes                98        5.242592       0  M7 drawing
    Hierarchy changes: 0
    verdict: PASS, 12 metal and via layers differ

The change needs the masks of M2 to M7 and V1 to V6. The mask list's self-test (``make mask-list-selftest``)
moved one inverter by four sites in a copy of the final with ECO 1's GDS and failed it on 13 base layers with
that instance listed, and the final's GDS against the final with ECO 1's failed on 9 base layers and 1,145
hierarchy changes, as it must. V0 counts as a via layer, since the technology LEF makes it a cut layer,
although it only occurs inside cells; a change on V0 and M1 alone would pass.

Bench
-----

eco/eco2/ holds the model's and the bench's patches beside the RTL's, applied after ECO 1's. ``make
sim-final_eco2`` passed all 32 runs of the patched list in 8.6 s of runs: the 21 of ECO 1's list and 11 new
ones (``+test=refused_writes``, ``writable_writes``, ``refused_clear``, ``refused_same_edge``, ``identity``,
``refused_in_core_reset``, ``refused_in_fabric_reset``, ``refused_core_reset_alone``,
``refused_fabric_reset_alone``, ``fill_stall_long`` and ``core_reset_on_edge``). The sustained workload still
prints ``fill_gbps 140.81``, ``read_gbps 140.81`` and ``read_latency_cycles 5``. A sweep of seeds 101 to 110
over 31 runs passed all 310. The sign-off runs, the first 12 of the list, carry the new steps too (``ahb`` all
the ERROR[2] steps, ``resets`` each reset alone and a core reset on a fabric edge, ``runahead`` a 2^14-cycle
fill stall), so the mutants of the new RTL lines are judged by them: ``signoff run --only design,bench,mutants``
on the doubly patched RTL caught 30 of 30 mutants, and 19 of 20 in control logic, the survivor being the half-1
SRAM clock gate's enable stuck at 1, as in the earlier releases. These runs used scratch copies of the
configuration; the whole sign-off run of this level is still to come.

Eighteen deliberate bugs in a scratch copy of the patched RTL each failed the runs that aim at them, for
example clear winning over set (``refused_same_edge 0, after a write of 0x000 (size 2): ERROR reads 00000000,
bits 2 to 0 1xx expected``), no ERROR response at 0x020, the ``ahb_hready`` or ``ahb_haddr[11:6]`` term
dropped, a fabric reset that keeps the bit, a write taken in reset that sets it, and the old ID.

Of the ECO 1 bench's weaknesses, this level's bench closes three. The model's core-reset window no longer
counts an edge that meets the fall of ``rst_core_n`` among the three after it, the polling stop waits for a
background access that has already started, and FILL_STALL_COUNT is taken to 20,707 in the sign-off runs
(bits 0 to 14) and to 1,064,547 in ``fill_stall_long`` (bits 0 to 20). What stays open:

- FILL_STALL_COUNT bits 21 to 31, and the upper bits of the other counters, are never set. Bit 31 needs 2^31
  cycles, and the bench does not reach inside the design to preset a counter, which would also prove only the
  wiring of those bits.
- Bits 15 to 20 are reached only by ``fill_stall_long``, which is not among the 12 sign-off runs, so a
  sign-off mutant there would survive (two such bugs passed all 12 and failed ``fill_stall_long``).
- Whether the counters within one copy agree is still unchecked: each register read sees its own copy.
- The generic response checker still skips 3 ``clk_fabric`` periods after a fabric release, as released; the
  new release-edge step checks those edges explicitly, and in test mode only the first edge.
- The bench master may now drop the transfer after an ERROR response, which AHB-Lite allows, so the released
  runs' random sequences differ from ECO 1's with the same seeds.

The bench of the ECO 1 level itself is unchanged, so runs/eco1.rst's list stands for that level.

Picture
-------

The changed region with the used spares highlighted (``make images-spares``). The picture is renewed with
each release: this one is of the layout of 62e4eba, the third release run of 1.2, with 46 spares used, 9 of them
buffers for weak drivers (runs/signoff_release_1_2.rst); the layout above used 35.

.. image:: ../doc/images/eco2_changed_region.png

Trial sign-off of ECO 2
-----------------------

A whole ``signoff run signoff/tbs_final_eco2.toml -j 3`` on this layout, in the working build (not from a
clean checkout) and beside CI and the final's trial run, ran 12,081 s. Every check passed but record, which
fails until a release run with ``--record`` writes the level's row into runs/signoff.csv:

::

    PASS  frozen       6 of 6 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 3823 s
    PASS  slack       45 of 45 items passed, 3918 s
    PASS  bench       16 of 16 items passed, 6980 s
    PASS  rtl          6 of 6 items passed, 7245 s
    PASS  drc          3 of 3 items passed, 8429 s
    PASS  mutants      2 of 2 items passed, 8518 s
    PASS  constrained 19 of 19 items passed, 12077 s
    PASS  sdc         21 of 21 items passed, 12081 s
    PASS  goals       11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tbs_final_eco2: run once with --record, and commit it
    SIGNOFF FAIL tbs_final_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
    levels, faults

The 29 passed are lock, placement, size, grid, structure, design, frozen, lvs, macros, crossings, routing,
equiv, parasitics, electrical, slack, corners, coverage, bench, power, rtl, ir, gatesim, drc, mutants,
exceptions, clocks, constrained, sdc and goals. The goals: cells_added, cells_removed, cells_moved and
cells_resized 0, nets_rerouted 154 (at most 300), setup 43.6 ps (at least 20) and hold 6.10 ps (at least 5),
the workload's 140.8 GB/s each way with latency 5, and the die area. Other figures: cell area 14,585 um2, power
176.97 mW, IR drop 2.29%, clk_core skew 37.0 ps. A separate run of sdc, constrained and exceptions at four jobs
passed too (3,127 s). This is not a sign-off. The release run of 1.2 at 2f7369b passed 26 checks of this level
with the same goals but failed size, equiv and gatesim, which found no synthesized netlist
(runs/signoff_release_1_2.rst).
