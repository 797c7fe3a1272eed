Sign-off of the frozen layouts
==============================

These runs took both revisions from the frozen RTL to routed layouts in one outline and ran the sign-off
command on the final revision. Each layout is ``make final-REV`` (about five minutes), and the sign-off run is
``signoff run signoff/tbs_final.toml -j 8``.

Hold cells on scan links
------------------------

Chains ordered by location alone joined flops behind different clock gates at almost every link, and hold
repair padded about 14,000 of those links (the record on hold cells after the clock tree). Taking each gate's
flops as one block cut the hold cells at the tree to 2,826 but quadrupled the scan-in wire, and global routing
failed (the record on stitching by clock gate). The stitch now walks each band of a domain from flop to
nearest flop, and a step to another gate's flop counts 25 um longer than it is. On the final that left 6,933
of 26,177 links between gates and 179 mm of scan-in wire (148 mm by location alone), and the layout routed with
no overflow.

=====================================  ==================  ==================
final revision                         location order      walk with penalty
=====================================  ==================  ==================
hold cells (tree and routing)          21,190              11,877
setup at SS after the ECO              -61.0 ps            +19.3 ps
hold at FF after the ECO               +5.5 ps             +9.9 ps
router violations                      0                   0
=====================================  ==================  ==================

The setup figure on the left also carries the ``fill_valid`` path into the root fill-side clock gate, which
commit 1020017 removed by driving that gate from registered enables only.

First whole sign-off run
------------------------

The first whole run on the frozen final (commit 28280cb) stopped being useful after six minutes, with three
faults of the design and configuration::

    FAIL  structure    fail drivers: 40 nets with drivers that can fight: scan_out[0], ...
    FAIL  crossings    fail reset/rst_core_n: rst_core_n reaches g_bank[0].u_bank.u_data_gate.u_icg.ENA,
                       which is no flip-flop ... and 642 more
                       fail qualified/u_cdc.ctrl_held: scan_out[21] takes u_cdc.ctrl_held with no select ...
    ERROR power        power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

The scan outputs' old tie-offs (a port buffer behind a tie cell) stayed in the database with the port's net
name after stitching, and now are removed. Synthesis had folded the reset synchronizer's test bypass into one
OA222, which case analysis on ``test_mode`` cannot cut, so the raw reset reached every clock-gate enable; the
bypass is now two kept AND terms. The clk_fabric chain could end on held crossing data into a port timed on
clk_core; it now takes the last scan port, which the functional SDC times on clk_fabric. The power run needed
the run's full name. We stopped that run, rebuilt both revisions and started again.

Second whole run
----------------

On the rebuilt final (the layouts of f58bc6c), every check that finished passed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tbs_final: run once with --record, and commit it
    SIGNOFF FAIL tbs_final (not signed off): 28 passed; failed: record

The run took 64 minutes, most of it in the clocks check. Its figures: setup slack 46.9 ps and hold slack
7.5 ps over every mode and corner, power 177 mW (SRAMs at their 5 mW each included), cell area 14,932 um2,
52,198 cells at synthesis. The only miss is that no figures had been recorded, so a third whole run with
``--record`` followed to write runs/signoff.csv.

The DRC deck ran on 118 of the die's 589 windows, and 78,012 markers lie in 16 rules that stock blocks break too.
The SRAMs are black boxes with a typical view only, so power, IR drop and the SRAM paths are estimates.

The own checks on the same final layout all passed: 40 of 40 chains shifted, control outputs known after
reset on RTL and netlist, SLVT 2.25% of cells, 99.51% of flops gated, idle over workload standard-cell power
2.65% at SS (1.10 over 41.65 mW) and 1.52% at TT (0.79 over 51.58 mW), and clk_core skew 48.4, 34.8 and 30.7 ps
at SS, TT and FF in both modes.

The own checks on the frozen base layout passed as well: 40 of 40 chains, outputs known after reset, SLVT
1.35%, 99.46% of flops gated, idle ratio 2.72% at SS and 1.82% at TT, skew 54.6, 33.7 and 27.7 ps.

Third whole run, with --record
------------------------------

``signoff run signoff/tbs_final.toml --record -j 8`` on the same layouts passed every check and wrote the
figures to runs/signoff.csv. Its only miss was the pending row itself, which the run asked to remove::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row tbs_final:record: remove the row
    SIGNOFF FAIL tbs_final (not signed off): 28 passed; failed: record

With the row gone that run stands as a pass of every check on the layouts of f58bc6c. The hold repair work
that followed (the record on hold repair) rebuilt both revisions, so the runs below replace it.

Fourth whole run, on the rebuilt final
--------------------------------------

The final rebuilt with hold repair that pads only the ends under the margin (layouts of 7c1467a) passed 27
checks in 70 minutes. The design check failed, because a new bench run for the capture-mode reset path had
made 13 runs where sign-off allows 12::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL tbs_final (not signed off): 27 passed; failed: design

The capture-mode check now runs after the second resets run in the same simulation (``+next=testmode``), and
``signoff run --only lock,design`` passes with the 12 runs. Its figures, in runs/signoff.csv: setup slack
40.9 ps and hold slack 2.5 ps over every mode and corner, 176.8 mW, cell area 14,672 um2, wire 1.269 m.


Whole run of the rebuilt base
-----------------------------

``signoff run signoff/tbs_base.toml --record -j 8`` at cedf8bf, on the base built with the same flow (layouts
of 7c1467a) and the 12-run bench, passed every check in 81 minutes, beside a CI run::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tbs_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, the first rows of the base in runs/signoff.csv: setup slack 9.7 ps and hold slack 1.9 ps over
every mode and corner, 173.5 mW, cell area 13,053 um2, 45,571 cells at synthesis.

The final's bench checks on the 12-run bench
--------------------------------------------

On the same final layout as the fourth whole run, ``signoff run signoff/tbs_final.toml --only
lock,design,bench,coverage,mutants,gatesim --record -j 4`` passed all six checks in 51 minutes and renewed
their figures, which did not change. Together with the fourth run every check of the final has passed on
this layout, but in two runs. A whole run that prints SIGNOFF PASS for the final was not made, because it
takes about 70 minutes.
