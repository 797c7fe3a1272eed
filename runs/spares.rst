Spare cells in the final
========================

The final's layout now carries 53 clusters of spare cells, so that a change after its masks are made can be
done in metal alone (the plan, section Spare cells and ECO 2). The spare stage (flow/spares.tcl) runs on the
routed repair's database and hands its result to the final stage. This record gives the grid, the counts and
distances, the frozen and goal figures of the final against its database before the stage, and what ECO 1 did
on the new database. The figures come from one layout trial with the scripts as committed at d4a8fc3
(``make spares-final``, ``make final-final``, then ``make final-final_eco1``); release 1.2 is not yet run.

Grid and counts
---------------

Each cluster is 13 RVT cells (two INVx2, two BUFx2, two NAND2xp5, two NOR2xp33, one AOI22xp5, one OAI22xp5,
one XOR2xp5, one SDFHx1 and one TIELOx1), 4.48 um of row and 1.21 um2. The stage's report
(build/final/layout/reports/spares.rpt):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - region
     - clusters
     - slots
   * - channels 0 to 7
     - 2, 4, 4, 3 + 2, 4, 4, 4, 4
     - 4 slots of 43.6 um each; channel 3's slot 1 holds 12 fabric-side cells and takes two
   * - channel 0 level with the west pins
     - 4
     - slots 1 and 2 (pins from 84.9 to 104.3 um), holding 443 and 49 of the 535 fabric-side registers
   * - middle region
     - 6
     - 6 slots of 30.8 um
   * - south and north strips
     - 3 + 3 + 3 + 3
     - each half of a strip 3 slots of 44.3 um
   * - total
     - 53
     - 689 cells, 64.2 um2

::

    spares: 689 cells in 53 clusters, 106 nets to route
    spares detailed route: 0 violations
    spares: largest distance from a site to a cluster: 22.77 um, at (247.2, 137.6)

Two spare flops (clusters 07 and 08, beside the AHB slave) hang on gated ``clk_fabric`` leaf nets, the other
51 on gated ``clk_core`` leaf nets, each within 8 um of a sink of its net (most within 1.5 um). The plan
estimated 60 to 90 clusters at about 1% of the cells; the grid that the 25 um reach gives needs 53, which is
0.44% of the final's 14,466 um2 of cells.

Timing
------

The stage times every endpoint of the functional mode at both corners on its own extraction, and records the
worst released path through a flop on each of the 53 leaf nets that gained a spare flop's clock pin, before
and after. Setup on those nets changed by at most -5.3 ps and hold by at most -2.3 ps; the worst hold among
them is 6.01 ps after, against 6.19 ps before (``clknet_0__028808_``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flow figure
     - release 1.1's final
     - spare stage
     - final stage
   * - setup at SS (ps)
     - 44.1 (sign-off)
     - 41.03
     - 43.33
   * - hold at FF (ps)
     - 6.09 (sign-off)
     - 6.01
     - 6.01
   * - cell area (um2)
     - 14,465.9
     -
     - 14,530.0
   * - pins over the slew target
     - 0
     -
     - 0

The final stage found no slew to mend, so it added no cell after the spares.

Frozen and goals
----------------

``signoff run signoff/tbs_final.toml --only frozen,structure`` on this layout (a partial run, not a sign-off):

::

    PASS  structure    7 of 7 items passed, 51 s
    PASS  frozen       7 of 7 items passed, 113 s
            note: clock_tree: frozen.except allows 53 changes

Its figures were cells_added 689, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 273, so the
goals of the final's configuration (no cell moved or removed, exactly 689 added) hold. The clock tree's only
changes are the 53 spare flops, which its except list names. Structure reports nothing about the spare cells,
so the configuration has no allow entry for them. The base's rebuilt final.def equalled release 1.0.1's
(SHA-256 44a7f791...).

ECO 1 on the new database
-------------------------

ECO 1 ran unchanged on the final with spare cells. Its stage places its cells in the sites that fillers give
up, with every cell of its start database locked, the spares included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - on the spare database
   * - cells listed by the netlists, made by the stage
     - 269, 73
     - 269, 73
   * - cells added by the ECO stage, nets routed again
     - 347, 507
     - 347, 507
   * - cells added by the released ECO repair, nets routed again
     - 4, 8
     - 8, 16
   * - setup at SS, hold at FF (flow, ps)
     - 43.8, 6.09 (sign-off)
     - 42.21, 6.11
   * - longest chain (flops)
     - 685
     - 685
   * - cell area (um2)
     - 14,521.9
     - 14,585.5

Its sign-off goals (at most 700 cells added, none moved or removed, at most 2,000 nets rerouted, 20 ps and 5 ps)
are judged by the sign-off run of that level.

Trial sign-off of the final
---------------------------

A whole ``signoff run signoff/tbs_final.toml -j 2`` on this layout, in the working build and not from a clean
checkout, passed in 9,087 s:

::

    PASS  frozen       7 of 7 items passed, 195 s
    PASS  drc          3 of 3 items passed, 7053 s
    PASS  mutants      2 of 2 items passed, 7292 s
    PASS  constrained 19 of 19 items passed, 9086 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tbs_final (not a release run): 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures against release 1.1's final: setup 45.2 ps (44.1), hold 6.04 ps (6.09), cell area 14,530 um2
(14,466), power 176.94 mW (176.9), IR drop 2.29% (2.29%), clk_core skew 37.0 ps at SS, cells_added 689,
cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 273. An earlier whole run at three jobs had
passed 21 checks when it was stopped, together with a run of the ECO 1 level that had passed 18 (frozen,
equiv, rtl, slack and power among them), to free memory for CI; neither left a verdict, and the ECO 1 level
had no whole sign-off on the spare database. The release run of 1.2 at 2f7369b then gave SIGNOFF PASS for the
final with spare cells (29 checks) and the final with ECO 1 on them (29, goals 10 of 10)
(runs/signoff_release_1_2.rst).
