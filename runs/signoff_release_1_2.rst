Release run of 1.2: sign-off from a clean checkout
==================================================

The release run of 1.2 was made at commit 2f7369b: the final with 53 clusters of spare cells, ECO 1 on it, and ECO 2 in metal
alone on ECO 1. It was run as a new user would run it: a fresh clone of the repository beside the locked
limits, an empty build folder (a link to a new folder under /var/cache), and ``make signoff
SIGNOFF_FLAGS=--record``, started at 01:30. That rebuilt synthesis and the four levels, wrote their hand-off
views, compared the pins of the base with the final and with both ECO levels, ran the four sign-off runs side
by side at two jobs each with the own checks, the read-backs and ECO 2's mask list, and renewed
runs/signoff.csv. It ended at 06:40 with ``signoff: 2 of 17 parts failed`` and exit status 2, after 18,565 s
(5 h 9 min), so release 1.2 is not signed off. Both failed parts come from one cause: ``make signoff`` did not
build ECO 2's synthesized netlist (build/final_eco2/synth/synth.v), which ECO 2's configuration names as
files.synth. The trial runs had found it left in the working build by other targets. 18cf3ce makes it a
prerequisite of ``make signoff``.

The RTL mends and the reset timing that followed (runs/reset_rules.rst) are not part of this release.

Verdicts
--------

::

    SIGNOFF PASS tbs_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tbs_final_eco2 (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, levels, faults, record
    FAIL no sign-off report ('synth_cells')      (ECO 2's summary)
    signoff: 2 of 17 parts failed
    make signoff exit 2 after 18565 s

ECO 2's three failed checks each stopped on the same line::

    error run: files.synth: there is no file build/final_eco2/synth/synth.v

Its gatesim passed 12 of its 13 items, every run on the final netlist among them; the runs on files.synth
could not be built. Every other check of ECO 2 passed, frozen (base layers kept, an empty except list) and
goals (11 of 11) among them.

After the run, ``make synth-final_eco2`` in the same build (52,837 cells) and ``signoff run
signoff/tbs_final_eco2.toml --only size,equiv,gatesim -j 4`` gave size PASS (2 of 2) and equiv PASS (6 of 6,
compared with scan_en at 0). Its gatesim had not ended when the session's work was landed and was stopped.
That run is not a release run.

The own checks passed 7 of 7 on each level, the read-backs passed at SS and FF on each level, the three pin
comparisons found no difference, and ECO 2's mask list against ECO 1 passed with M2 to M7 and V1 to V6 alone
and no instance changed. The rebuilt base's final.def equals release 1.0.1's (SHA-256 44a7f791...), so the
base is still the revision at first samples.

Figures
-------

As the command printed them (setup and hold are the worst over every mode and corner):

======================================  ===========  ===========  ===========  ===========
figure                                  base         final        ECO 1        ECO 2
======================================  ===========  ===========  ===========  ===========
setup slack                             46.0 ps      45.2 ps      44.4 ps      43.6 ps
hold slack                              6.06 ps      6.04 ps      6.10 ps      6.10 ps
cells added, removed, moved, resized                 689, 0, 0, 0 355, 0, 0, 0 0, 0, 0, 0
nets rerouted                                        273          684          154
cell area                               12,963 um2   14,530 um2   14,585 um2   14,585 um2
power in the workload (estimate)        174.1 mW     176.9 mW     177.0 mW     177.0 mW
static IR drop                          1.86%        2.29%        2.29%        2.29%
mutants, all and control                100%, 95%    100%, 95%    100%, 95%    100%, 95%
read-back, largest difference at SS     2.40/1.46    2.62/1.18    2.76/1.29    2.76/1.29
read-back, largest difference at FF     2.08/1.54    1.89/1.16    2.02/1.29    2.02/1.29
======================================  ===========  ===========  ===========  ===========

Read-back differences are setup / hold in ps, top against the block without clock reconvergence credit. The
final's frozen figures are against its own database before the spare stage (exactly the 689 spare cells
added), ECO 1's against the final and ECO 2's against ECO 1. ECO 1's stage added 347 cells and its repair 8;
ECO 2 used 35 spares (the farthest pin 64.5 um from its spare) and routed 71 nets again, and the command
counts every net whose wires differ.

Wall time of each part
----------------------

The layouts and views took about 50 minutes. The parts then ran side by side and printed:

======================  ========
part                    seconds
======================  ========
own-checks-final        844
readback-final          9
own-checks-base         812
readback-base           11
own-checks-final_eco1   1283
readback-final_eco1     11
own-checks-final_eco2   998
readback-final_eco2     11
mask-list               136
signoff-base            12,766
signoff-final           14,165
signoff-final_eco1      14,736
signoff-final_eco2      15,541
======================  ========

Each run is bound by its two constraint audits, functional and then shift, each about an hour. Trial
layouts of later commits, a CI rehearsal and sign-off mutants ran beside the release run on the same machine,
and three of their sessions were stopped by the kernel for memory; none of the release run's was.

What was missed
---------------

ECO 2's size, equiv and netlist gatesim did not run, and its summary, which reads the synthesized cell count,
failed with them. Every check of the base, the final and the final with ECO 1 passed. Three goals of the plan stay open, with their rows in tb/pending: hold cells over 3,000 on every
level, bank local skew over 15 ps, and the typical-only SRAM view, which makes power, IR drop and the SRAM
paths estimates.

Second release run, at 9b54469
-------------------------------

A second ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 9b54469 (the reset mends, the reset
check and the ECO stage's 25 ps setup margin included) with an empty build folder. It started at 08:10 and
ended after 20,505 s with ``signoff: 6 of 17 parts failed``, so release 1.2 is still not signed off::

    SIGNOFF PASS tbs_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tbs_final (not signed off): 27 passed; failed: electrical, goals
      electrical port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid
      goals cells_added/min: 676 (at least 689)
    tbs_final_eco1: no verdict; the run was stopped by the kernel for memory after 5,846 s, having failed
      frozen placement: 1 changes: _058426_ (was 32.94 114.48 R0, is 33.048 114.48 R0)
    SIGNOFF FAIL tbs_final_eco2 (not signed off): 28 passed; failed: electrical
      slew/func/SS and slew/shift/SS: spare_09_aoi22/B1 0.4043 ns and B2 0.4005 ns (at most 0.32)
      port_buffers: fill_valid

Every own check passed on all four levels (8 of 8), the read-backs passed (largest difference 3.16 ps), the
three pin comparisons found no difference and ECO 2's mask list passed. The layouts equal the trial of
f3f2077: the worst reset slacks at SS are 602.7 / 367.3 ps (base), 546.5 / 355.2 ps (final), 515.7 / 352.5
ps (ECO 1) and 512.2 / 320.6 ps (ECO 2), ``rst_core_n`` / ``rst_fabric_n``. Hold cells counted by name in
the final DEFs: 4,628 (base), 3,038 (final), 3,053 (ECO 1 and ECO 2). Bank local skew (final stage report):
18.2 ps (base), 37.1 ps (final), 37.2 ps (ECO 1).

Causes found so far:

- ECO 1's frozen miss: the setup repair of the ECO stage legalizes each buffer that it inserts by shifting
  its neighbours, dont_touch or not, and shifted released cell ``_058426_`` by two sites next to
  ``rebuffer26893``. The stage's legalization checked only its own moves. The ECO 1 hooks now keep each
  released cell's place from the start of the stage and put back any that a repair shifted before the
  legalization. In a trial on this run's final (ECO 1's ECO stage and ECO 2 laid out again), the hook put
  the one cell back and the stage ended at the same slacks (round 2: setup 34.0 ps, hold 6.0 ps). Sign-off's
  frozen check has not been run on that trial.
- The final's spare count (676 of the 689 that its goal asks for, one cluster short), the missing port buffer
  on ``fill_valid`` (final and ECO 2) and ECO 2's slew on ``spare_09_aoi22`` were traced after the run; the
  causes and mends are in the third run's section below. The trial layouts of f3f2077 had no whole sign-off
  run, so none of the three was seen before.

runs/signoff.csv was not renewed from this run, since it gave no row for ECO 1; its figures stay those of
the first run.

Third release run, at 62e4eba
-----------------------------

Causes of the second run's misses, and their mends (409997e and 62e4eba):

- Spare count. The spare stage gave a slot a second cluster when it held at least 10 fabric-side cells. The
  reset mends moved the fabric-side control in placement, channel 3's slot 1 fell from over 10 such cells to
  6, and the grid had 52 clusters. The grid now has a fixed 53: the slots level with the west pins take their
  second cluster first, then the slots with the most fabric-side cells (here the middle region's slot 2, with
  6). On the run's placement that gives 689 cells again.
- ``fill_valid``. Placement had buffered the port with a repair buffer, so the clock tree stage's
  ``buffer_ports`` passed over it, and that stage's setup repair then removed the buffer, leaving the port on
  an AND2. The clock tree and routing stages now put a buffer at the pin of any port that their setup repair
  left meeting logic, and the final stage fails if one still does. On this run's placement the clock tree
  stage put one back, at ``fill_valid``; on the base it found none, and the base's layout is unchanged.
- ECO 2's slew. Two NOR2xp33 spares drove 66 um of wire each into the read data's AOI22 (0.40 ns at SS). The
  assignment now keeps weak drivers within a reach (35 um for a NOR2xp33, 30 um added to a released net
  driven by a delay cell), gives a spare BUFx2 to a driver still beyond it, and the stage fails on a changed
  net's pin over the 304 ps slew target.

Trial before the run, in a working build seeded with the second run's synthesis and placement (so its
layouts were laid out by the same scripts from the same netlists): the final added exactly 689 spare cells
in 53 clusters (setup 25.78 ps, hold 5.46 ps in the flow); ECO 1's hooks put back one released cell that the
repair had shifted; ECO 2 used 46 spares, 9 of them buffers for four NOR2xp33 and five released HB1xp67 port
buffers beyond their reach, and its changed nets' worst slew was 290.6 ps (setup 27.24 ps, hold 6.16 ps).
``signoff run --only goals,frozen`` on the trial passed frozen on all three levels and the goals that it
could judge alone (final 689 cells added, none moved or removed; ECO 1 398 added and 723 nets rerouted; ECO 2
no cell added, removed, moved or resized and 166 nets rerouted); ``--only electrical`` passed on all three.
The run's final.def of each level equals the trial's.

The run. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_REVISIONS="final final_eco1 final_eco2"
SIGNOFF_JOBS=3`` ran in a fresh clone of 62e4eba with an empty build folder, from 16:24. The base was laid out
but left out of the sign-off command: in the second run four sign-off runs side by side (two jobs each) ran out
of the machine's 47 GB, each run's own process holding 6 to 10 GB, and three at three jobs each peaked here at
39.5 GB in use (sampled once a minute, after a trial's checks had ended). The base's final.def and final.v equal the second run's byte for byte,
its GDS equals it but for the dates in the library and structure headers, and its SPEF but for the date line;
the commits between 9b54469 and 62e4eba change only flow scripts, documents and records, so the second run's
SIGNOFF PASS of the base judged the same layout and the same sign-off inputs. Layout took 34 minutes; the sign-off command ran from 16:58, and the run ended at 20:44 after 15,629 s with exit 0.
Result: ``signoff: 0 of 13 parts failed``::

    SIGNOFF PASS tbs_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_final_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Wall time of each part::

    own-checks-final 765 s
    readback-final 6 s
    own-checks-final_eco1 789 s
    readback-final_eco1 8 s
    own-checks-final_eco2 862 s
    readback-final_eco2 11 s
    mask-list 128 s
    signoff-final 9698 s
    signoff-final_eco1 9900 s
    signoff-final_eco2 13447 s
    summary-final 1 s
    summary-final_eco1 0 s
    summary-final_eco2 0 s

- Own checks 8 of 8 on the three levels. Reset assertion at SS (``rst_core_n`` / ``rst_fabric_n``, worst
  slack): final 580.2 / 357.2 ps, ECO 1 549.0 / 356.9 ps, ECO 2 549.0 / 313.5 ps, so the top's bounds in the
  integration notes become 540 and 310 ps. clk_core skew at SS, TT and FF: 46.0, 37.2, 33.3 ps (final), 46.1,
  37.3, 33.4 ps (ECO 1), 46.2, 37.3, 33.4 ps (ECO 2). SLVT 1.17%, 1.20%, 1.20%; gated flops 99.51%, 99.50%,
  99.50%; idle ratio at SS 2.55%, 2.59%, 2.59%.
- Read-back: 2,357 ports of the final within 2.74 ps (SS) and 2.06 ps (FF), 2,357 of ECO 1 and 2,358 of ECO 2
  within 2.96 ps and 2.28 ps. Pin comparisons: no difference. ECO 2's mask list: PASS, 12 layers differ, M2 to
  M7 and V1 to V6.
- Sign-off figures: the final setup 27.7 ps, hold 5.45 ps, IR drop 2.26%, 689 spare cells added and 328 nets
  rerouted by the spare stage; ECO 1 setup 28.7 ps, hold 6.12 ps, 398 cells added, 723 nets rerouted, frozen
  5 of 5 (the hook's put-back cell in place).
- ECO 2: setup 29.0 ps, hold 6.12 ps, goals 11 of 11 (no cell added, removed, moved or resized, 166 nets
  rerouted), frozen 6 of 6 with the base layers kept.
- Hold cells by name in the final DEFs: 3,035 (final), 3,050 (ECO 1 and ECO 2). Bank local skew (final stage
  report): 38.8 ps (final), 38.9 ps (ECO 1 and ECO 2). The base's are 4,628 and 18.2 ps, as in the second run.
- runs/signoff.csv is this run's --record output for the levels that it finished; the base's rows stay those
  of the first run, whose figures the second run's report replaces in the README.

Release 1.2 is signed off with this run: the final, ECO 1 and ECO 2 at 62e4eba, and the base on the same
layout by the second run.
