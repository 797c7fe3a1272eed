Where the cells come from
=========================

The routed final holds 75,033 standard cells in 14,671.8 um2, against 52,198 cells and 10,765.5 um2 in the
synthesis netlist that it was built from (the 16 SRAMs left out of both). This record follows every instance
of the layouts built at commit 6144d5d from the synthesis netlist through each stage database, to see which
step put it in and which steps changed its size. Note that the 51,026 cells of the depth study
(runs/synthesis_depth.rst) belong to the earlier RTL of that study, not to these layouts.

The figures come from ``scripts/cell_origin.py``, which reads only the synthesis netlist, the stage DEFs and
the platform's cell LEFs, and takes about ten seconds a revision::

    python3 scripts/cell_origin.py build/final/layout build/final/synth/synth.v
    python3 scripts/cell_origin.py build/base/layout build/base/synth/synth.v

How an instance gets its class
------------------------------

The script notes for each instance name the first and the last stage that hold it (the synthesis netlist,
then 1_floorplan to final). The stage where a name first appears and the prefix that the step gives its
cells decide the class, and the script prints these rules with every run:

=========================================  ==============  ================================================
Class                                      First seen in   Name (master)
=========================================  ==============  ================================================
synthesis cells                            synthesis       any (not ``fakeram*``)
scan-out buffers                           3_gpl           ``scan_out_buffer_N`` (``BUF*``)
timing-driven global placement             3_gpl           ``rebufferN``
placement repair_design buffers            3_place         ``load_slewN``, ``max_capN`` and kin
placement repair_design tie copies         3_place         ``<load>_N`` (``TIE*``)
port buffers                               4_cts           ``inputN``, ``outputN``
reset delay cells                          4_cts           ``reset_delay*`` (``HB*``)
clock tree buffers                         4_cts           ``clkbuf_*``, ``clkload_*``, ``clkinv_*``
tree stage repair_design buffers           4_cts           ``load_slewN`` and kin
tree stage setup repair                    4_cts           ``rebufferN``, ``remapN``, ``splitN``, ``cloneN``
hold cells, tree stage                     4_cts           ``holdN``
routing stage repair_design buffers        5_route         ``load_slewN`` and kin
routing stage setup repair                 5_route         ``rebufferN``, ``remapN`` and kin
hold cells, routing stage                  5_route         ``holdN``
hold cells, ECO                            6_eco           ``holdN``
other ECO cells                            6_eco           any other cell that is not fill
SRAM macros (apart)                        synthesis       ``fakeram*``
tap and row-end cells (apart)              2_pdn           ``TAP_*``, ``PHY_EDGE_*`` (``TAPCELL*``)
fill and decap cells (apart)               5_route, 6_eco  ``FILLER_*`` (``FILLER*``, ``DECAP*``)
=========================================  ==============  ================================================

Port buffers are matched by name alone, because hold repair turns some of them into delay cells within the
tree stage (729 of them are HB1xp67 or HB2xp67 in the routed final). A cell whose master differs between two
stages counts as sizing of the later stage's step, and the floorplan's sizing is the scan swap. A cell that
leaves is taken off, with its last area, at the step that removed it. The synthesis cells that are gone at
3_gpl and whose net reached a ``scan_out`` port in 2_pdn are the scan outputs' tie-off buffers, which scan
stitching removes; the others were dropped by global placement.

The script stops with an error when an instance fits no class or more than one, when a name leaves and comes
back (origins could then not be told), when a stage DEF is missing, and when the area steps do not add up to
the routed layout's cell area. On a copy of the final's stage DEFs in which one buffer of final.def was
renamed, it stopped as it must::

    UNCLASSIFIED stray10000 BUFx4_ASAP7_75t_R first in final
    1 instances unclassified, 0 in more than one class

Results
-------

Both routed layouts by origin, with each cell at its size in the routed layout:

=========================================  ========  ==========  ========  ==========
Origin                                     final     final um2   base      base um2
=========================================  ========  ==========  ========  ==========
synthesis cells                              51,502    12,549.9    44,966    11,169.8
scan-out buffers                                 38         3.6        39         4.1
timing-driven global placement                7,876       673.2     6,411       545.9
placement repair_design buffers                 457        47.0       367        37.3
placement repair_design tie copies               18         0.8        18         0.8
port buffers                                  2,355       162.8     2,193       153.5
reset delay cells                                 2         0.2         2         0.2
clock tree buffers                            3,058       527.9     2,531       455.4
tree stage repair_design buffers                 50         5.5        33         4.1
tree stage setup repair                       2,012       171.1     1,825       156.4
hold cells, tree stage                        4,914       358.1     4,666       339.4
routing stage repair_design buffers             175        14.4        54         4.4
routing stage setup repair                      178        12.9       130        11.5
hold cells, routing stage                     2,310       138.9     2,673       160.8
hold cells, ECO                                  88         5.4       154         9.4
**standard cells**                           75,033    14,671.8    66,062    13,053.0
SRAM macros (apart)                              16    22,471.7        16    22,471.7
tap and row-end cells (apart)                10,013       292.0    10,013       292.0
fill and decap cells (apart)                103,104    11,880.2   105,858    13,499.0
=========================================  ========  ==========  ========  ==========

The synthesis cells carry the scan swap and all later sizing, so the growth is easier to read step by step.
Cells are counted as added (or, with a minus, removed), and for sizing as the number of cells that changed:

===============================================  ========  =========  ========  =========
Step                                             final     final um2  base      base um2
===============================================  ========  =========  ========  =========
synthesis netlist                                  52,198   10,765.5    45,571    9,525.9
scan swap (floorplan)                              26,217   +1,911.2    23,621   +1,722.0
scan stitch (40 buffers replaced)                      0       +0.0         0       +0.0
global placement, buffers added                    11,394     +873.1     9,536     +745.6
global placement, inverters dropped                  -157       -9.2      -153       -9.6
global placement, sizing                            9,729      -97.3     8,661      -41.0
placement repair, buffers and tie copies              661      +52.0       568      +43.6
placement repair, sizing                              666      -10.6       579       -8.9
port buffers                                        2,355     +163.3     2,193     +154.6
reset delay cells                                       2       +0.2         2       +0.2
clock tree buffers                                  3,058     +527.9     2,531     +455.4
tree stage, repair buffers and rebuilt logic        2,103     +170.2     1,885     +162.5
tree stage, cells removed                          -4,033     -281.1    -3,613     -260.3
tree stage, sizing                                  9,307      +37.0     6,652      +36.2
tree stage, hold cells                              4,914     +358.1     4,666     +339.4
routing stage, repair buffers and logic               353      +27.3       184      +15.9
routing stage, cells removed                         -213      -18.1      -135      -10.9
routing stage, sizing                               3,129      +58.3     1,603      +13.0
routing stage, hold cells                           2,310     +138.9     2,673     +160.8
ECO, hold cells                                        88       +5.4       154       +9.4
ECO, sizing                                            31       -0.5        61       -0.9
**routed layout**                                  75,033   14,671.8    66,062   13,053.0
===============================================  ========  =========  ========  =========

What the large shares are
-------------------------

**Scan swap.** The largest single step is not a buffer at all. Each of the final's 26,217 flops goes from
DFFHQNx1 (0.292 um2) to its scan twin SDFHx1 (0.365 um2), which adds 1,911 um2, 18% of the synthesis area.
It is the price of full scan and stays.

**Global placement.** Timing-driven global placement sizes and buffers the netlist twice while it spreads the
cells, with ideal clocks, and drops the netlist's inner inverters. It added 11,394 cells in the final
(873 um2), and 7,876 of them are still in the routed layout. We traced each buffer tree at 3_gpl from the
buffer back to the first cell that placement did not add, to see which nets they serve:

=============================================  ======  ======  ==============  ==========
Net class (final, at 3_gpl)                    Cells   Nets    Sinks per net   Span (um)
=============================================  ======  ======  ==============  ==========
write crossbar into the queue entries           2,669   1,149            18.0         111
other logic                                     1,925   1,110            12.7          67
queue head selects                              1,886     277            98.9         184
fill input registers into the write crossbar    1,604   1,102            14.6          65
``scan_en``                                     1,533       1          26,415         482
bank read words into the read crossbar          1,086     717             3.0         105
bank merge masks                                  303     127            25.0          99
input ports                                       180      89             1.3           5
read control selects                              113       8           266.9         102
bank write data                                    95      54             2.0         134
=============================================  ======  ======  ==============  ==========

Span is the half perimeter of the box around a net's driver and sinks. Each bit of the write crossbar drives
the same bit of all 18 entries of its bank's queue slice, about 110 um away in the channel, from a NAND2xp5 or
OAI21xp5 that synthesis sized for one load (its log counts 1,164 such nets, whose buffers it leaves to
layout). A typical one is ``rebuffer10000``, a BUFx4 that drives 18 D pins and 15.3 fF; its
NAND2xp5 sees 3.3 fF at 82 ps of slew, and scaled to the whole 18.7 fF it would be near 460 ps, over the
320 ps limit. Each slice's one-hot head pointer drives the AND-OR select of 128 data and 16 mask bits along
its channel, the bank read words run about 100 um from the bank registers to the read crossbar, and
``scan_en`` reaches every scan flop and clock gate on the die. The base shows the same classes with its 9,536
cells.

**Clock tree.** The tree builder put in 3,039 buffers for the 26,073 clock pins of ``clk_core``, SRAMs
included, and 19 for ``clk_fabric``. The builder aims the leaves at 33.4 ps of slew at the registers, its
default from the libraries, with 64 pins at most. The tree came out with a latency of 437 to 466 ps, 28 ps of
skew and 40.3 ps of slew at the worst register::

    [INFO CTS-0100]  Leaf buffers 2068
    [INFO CTS-0102]  Path depth 9 - 12

**Hold cells.** The 7,312 hold cells (502 um2) are mostly on scan links between flops behind different clock
gates, whose clocks part near the root, as the hold repair record (runs/hold_repair.rst) explains.

**Port buffers.** ``buffer_ports`` puts a BUFx2 on every port but the clocks and the constant test controls,
1,243 inputs and 1,112 outputs (163 um2). Hold repair later made 729 of them delay cells, mostly on the
``fill_data`` and ``fill_mask`` inputs, whose budgets leave little hold slack.

**Tree stage setup repair.** Once the tree is built, setup repair takes out buffers that the propagated clocks
no longer need and rebuilds cones of logic, so the tree stage removed 4,033 cells (3,372 of them from global
placement and 489 synthesis cells of rebuilt cones) and put in 2,103. On balance it saved 111 um2::

    [INFO RSZ-0059] Removed 3352 buffers.
    [INFO RSZ-0040] Inserted 1566 buffers.
    [INFO RSZ-0051] Resized 28677 instances: 9120 up, 0 up match, 5380 down, 14177 VT

Buffering that serves no need
-----------------------------

We looked for buffers that no slew, capacitance or timing need calls for, on the routed final with its
extracted wires (both corners, functional mode). Every buffer of the placement and repair classes was timed at
its output, and its removal was judged one buffer at a time by scaling its driver's present slew to the load
that the driver would then carry. The scaling overstates the slew, but it does not see the longer wire that a
driver far from its loads would then carry.

=============================================  ==========  ===============  ==================
Class (final, non-inverting)                   Buffers     Slack >= 150 ps  Screened out (um2)
=============================================  ==========  ===============  ==================
timing-driven global placement                      5,032            4,010       2,270 (222.6)
placement repair_design buffers                       457              436         244 (27.0)
tree stage setup and repair_design buffers            848              655         343 (33.7)
routing stage setup and repair_design buffers         244              146         141 (11.8)
=============================================  ==========  ===============  ==================

A buffer was screened out when its worst setup slack was at least 150 ps (a sixth of the 909 ps period), its
hold slack at least 25 ps, and the scaled slew under 240 ps (three quarters of the 320 ps limit). The global
placement class also holds 2,822 inverters, which can only go in pairs and were left out, and 730 buffers on
constant nets, nearly all of the ``scan_en`` tree, which functional timing does not see.

These are the candidates, with their evidence:

1. **Global placement buffers on paths with slack to spare** (2,270 screened, 223 um2). Most of these paths
   have 150 to 300 ps of slack in the routed final. They were put in on a rough placement with ideal clocks,
   and the tree stage already took out 3,372 others.
2. **The** ``scan_en`` **tree** (1,579 repeaters, 23 levels, 17.7 loads a repeater). It is needed for slew,
   since the worst SE pin reaches 295 ps against 320 with the case lifted, but it is built over and over.
   Global placement builds it (1,533 cells), setup repair at the tree stage takes out about 300 and puts in
   270 although ``scan_en`` is constant in functional timing, and routing adds 83 for slew.
3. **The clock tree's leaf slew.** The leaves aim at 33.4 ps at the registers, the tree builder's default
   from the libraries. No limit of the design asks for it (the slew limit is 320 ps, and the largest
   slew at a register after the tree is 40.3 ps), and the leaves drive 12.6 clock pins on average where
   they may drive 64.
4. **Port buffers** (2,355, 163 um2). They stay, because sign-off's electrical check requires a buffer or
   pad on every digital port, and 729 of them now also carry hold delay.
5. **Buffers for a fanout limit.** None were found. No constraint sets a fanout limit, the router's own
   default limit is off (``report_opt_config`` shows 0), and no pin is over a fanout limit.
6. **Placement repair_design margin.** Placement repair_design buffered 616 nets while it found 275 slew
   violations, and its log counts 467 nets that meet their limits with too little margin for routing. The
   screening counts 244 of its 457 remaining buffers as removable (27 um2). The router has no setting for that
   margin, and the area is small, so this was left alone.

Trials
------

Each trial took a copy of the final's 2_pdn database (3_place for runs 3 and 6 to 8) through the stage
scripts with 4 threads in our build folder, with one change to a copy of the flow scripts. The unchanged
flow with 4 threads reproduced both layouts exactly, so they stand as the reference. The figures are from
each run's final stage on extracted wires (setup at the slow corner, hold at the fast one), the cells and
area from ``scripts/cell_origin.py`` on the run's folder, and the skew from the own skew check
(``scripts/check_skew.tcl``, slow corner, functional mode, limit 80 ps):

===  ==============================================  =======  ========  =====  =====  ========  =======  =======
Run  Change (final revision)                         Cells    Area      Clock  Hold   Setup SS  Hold FF  Skew SS
                                                              (um2)     bufs.  cells  (ps)      (ps)     (ps)
===  ==============================================  =======  ========  =====  =====  ========  =======  =======
     reference, flow unchanged                       75,033   14,671.8  3,058  7,312  +15.6     +3.5     46.0
1    global placement leaves the netlist alone       stopped                          -109.1
2    repairs spend spare slack on area               75,006   14,611.0  2,911  7,371  +11.4     +3.2
3    ``repair_timing -recover_power 100``, tree      75,156   14,710.8  3,058  7,379  +3.5      +3.4
4    global placement keeps its later repair only    76,078   14,727.9  3,118  7,902  -20.2     +3.3
5    ``scan_en`` left to placement repair_design     75,213   14,676.4  3,158  7,120  -0.6      +3.2
6    2,514 screened buffers removed before the tree  75,679   14,766.1  3,108  8,264  +14.4     +3.2
7    clock tree leaves aimed at 80 ps                74,878   14,566.5  2,154  7,915  +9.0      +3.1     72.2
8    clock tree leaves aimed at 55 ps                74,284   14,489.5  2,304  7,220  +12.6     +3.1     66.9
===  ==============================================  =======  ========  =====  =====  ========  =======  =======

Every run routed with no violation, except run 1, whose setup is from global routing after repair.

Runs 1, 2, 3, 4 and 6 went after the global placement buffers, and none of them saved anything. With
``-keep_resize_below_overflow 0`` global placement leaves the netlist alone, so placement repair_design had
2,883 slew violations to mend and put in 5,794 buffers in 3,484 nets. The tree stage then missed setup by
113.5 ps on ``rd_req_half`` to ``rd_req_ready``, and by 54 and 39 ps on the ``fill_valid`` and
``rd_req_valid`` inputs, and global routing stopped below the -100 ps floor. Keeping only the later of the two
repair passes (``-keep_resize_below_overflow 0.2``) still put in 11,066 buffers and missed setup by 20.2 ps.
The router's setting that has placement and setup repair spend spare slack on area, and a power recovery pass
after setup repair, left the buffers as they were, and their differences lie within what any change of
placement brings.

Run 6 tested the screening itself. It removed the 2,514 screened buffers of global placement and placement
repair just before the port buffers. Tree stage repair_design at once put in 1,372 buffers in 790 nets (71 in
the reference), and the hold repairs added 952 more cells, since many of the buffers were also delay on short
paths. The screening on routed wires misses what the repairs see on placement estimates with their routing
margin, so it can't be used to take buffers out, and the global placement buffers serve a need after all.

Run 5 kept global placement off ``scan_en`` (``set_dont_touch`` on the net) and let placement repair_design
build its tree with the case lifted. That tree had 721 buffers, but setup repair at the tree stage put 601
more into it, and the run missed setup by 0.6 ps. Keeping the timing repairs off a constant net would need the
tree held by ``set_dont_touch`` between the design rule repairs, which we did not try.

Runs 7 and 8 aimed the clock tree's leaves at a slower edge, with the tree builder's own slew aim. At 55 ps
the tree has 2,304 buffers instead of 3,058 (376 um2 instead of 528), and the layout has 749 fewer cells and
182.3 um2 less cell area (1.2%), while setup and hold still meet. The price is skew. The spread of clk_core
over every flop and SRAM clock pin rose from 46.0 to 66.9 ps at the slow corner (limit 80), and the worst
bank's local skew from 25.7 to 40.6 ps (goal 15, already missed). At 80 ps the tree shrank further, but the
skew came to 72.2 ps and hold repair took 603 more cells. A vectorless power estimate (``report_power``, slow
corner, default activity) puts the clock network at 16.3 mW at 55 ps against 18.7 mW, and the flops' internal
power did not move (34.6 against 34.7 mW).

The same 55 ps aim on the base revision, from its own 3_place database:

===  ==============================================  =======  ========  =====  =====  ========  =======  =======
Run  Change (base revision)                          Cells    Area      Clock  Hold   Setup SS  Hold FF  Skew SS
                                                              (um2)     bufs.  cells  (ps)      (ps)     (ps)
===  ==============================================  =======  ========  =====  =====  ========  =======  =======
     reference, flow unchanged                       66,062   13,053.0  2,531  7,493  +10.9     +3.2     52.6
8    clock tree leaves aimed at 55 ps                64,925   12,876.2  2,005  6,918  +25.2     +3.1     56.7
===  ==============================================  =======  ========  =====  =====  ========  =======  =======

The base's bank local skew went from 30.0 to 41.9 ps. At 55 ps the shift mode's skew at the slow corner is the
same as the functional one in both revisions (66.9 and 56.7 ps).

Proposed change
---------------

We propose aiming the clock tree's leaves at 55 ps. The aim is an option of the router's tree builder, so it
belongs in the hook file under tools/, as a list of tree options that ``flow/cts.tcl`` passes to
``clock_tree_synthesis`` (empty for other routers). A clock-path transition limit of 55 ps in the constraints
(``set_max_transition -clock_path``) is not the same thing, since with it the builder made a larger tree of
3,391 buffers. The 55 ps aim takes about 750 tree buffers and 180 um2 out of the final and 530 buffers and
177 um2 out of the base. It is not applied here. It spends skew (21 ps more at the slow corner on the final
and 4 ps on the base, against the 80 ps limit), and the plan's bank local skew goal would have to be restated,
so it needs a whole sign-off run of both revisions first.

For the other candidates we propose no change. The global placement buffers and the placement repair's
buffers are needed (runs 1, 4 and 6), the port buffers are required by sign-off, and no fanout limit is in
force. The ``scan_en`` tree could lose some 800 repeaters if the timing repairs left it alone, but that
takes a hold on the tree between the design rule repairs, which is still untried.

What was not checked
--------------------

The screening is a one-buffer-at-a-time estimate on routed wires, not a timing run without the buffers, and
run 6 shows that it is too hopeful. The trials used one placement seed each, and any change that moves the
placement moves setup by about 15 ps and the cell area by about 60 um2 by itself (runs 2 and 3). No trial
layout went through sign-off, and their shift-mode timing and hand-off views were not made. The power figures
are vectorless estimates, not the bench's activity.

After the split of the queue's slice gates
------------------------------------------

The same script on the layouts that ``make signoff`` built from a clean checkout at 71e2c4a (the split gates
of f01c33f and the hold margins of 08b2e96; runs/clock_gate_split.rst):

=========================================  ========  ========  ========  ========
Origin, cells                              final     final     base      base
                                           6144d5d   71e2c4a   6144d5d   71e2c4a
=========================================  ========  ========  ========  ========
synthesis cells                              51,502    51,983    44,966    45,813
timing-driven global placement                7,876     7,791     6,411     8,933
placement repair_design buffers                 457       473       367       499
port buffers                                  2,355     2,353     2,193     2,222
clock tree buffers                            3,058     3,328     2,531     2,223
tree stage setup repair                       2,012     1,707     1,825        93
hold cells, tree stage                        4,914     2,556     4,666     4,005
hold cells, routing stage                     2,310       217     2,673       653
hold cells, ECO                                  88       322       154       232
other (scan-out, ties, reset, repairs)          461       192       276       586
**standard cells**                           75,033    70,922    66,062    65,259
**cell area, um2**                         14,671.8  14,529.3  13,053.0  13,176.6
=========================================  ========  ========  ========  ========

The split takes 4,217 hold cells out of the final and 2,603 out of the base. Its 432 new gates add 481
synthesis cells in the final and 847 in the base (the base's count also moves with placement), and the tree
now reaches 594 queue gates instead of 162, so the final's tree has 270 more buffers. The base's placement
came out differently (2,522 more placement buffers, and its tree stage had nearly nothing left to repair for
setup), which leaves its cell area 124 um2 higher than before despite 2,600 fewer hold cells. The hold cells
that remain are set by the fill ports' budget in both revisions and by the SRAM inputs in the base.
