CI time: the bench lanes
========================

CI has a goal of 45 minutes. With the ECO level's lane added for release 1.1, a clean clone of 29ef3f3 passed
``.ci/run`` in 3,255 s, run at the lowest priority beside the release run, and the landing of 96d897b passed in
2,951 s. Each revision's bench lane was one sign-off run of ``--only lock,design,bench,mutants,coverage`` at
three threads, and the ECO level's lane was the longest: 3,255 s, against 2,300 s for the final's and 2,279 s
for the base's in the same CI run.

Where the time goes
-------------------

The sign-off command builds a Verilator model for each of the three checks: the bench itself, the bench with
line and branch coverage, and the bench with the mutants compiled in. Verilating takes 12 to 17 s (its own
report in bench/build.log). The C++ build that follows takes about 15 minutes on an idle core, and one file,
the bench's own class (Vbench_tbs_tb__0.cpp: 7.3 MB in the ECO level's patched bench, 6.3 MB in the
released one), is most of it. The command runs ``make -j N`` for each build with N the run's thread count,
and starts the next build only when one ends, so the three builds of one run follow each other.

The file times of the runs show it:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - run (ECO level, 96d897b sources, beside the release run of 1.1 at the lowest priority)
     - builds, start to end
     - run's wall time
   * - ``--only lock,design,bench,coverage -j 3``
     - coverage 09:43:10 to 09:58:24, then bench 09:58:24 to 10:13:26
     - 1,866 s
   * - ``--only mutants -j 3``
     - mutated bench 09:43:20 to 09:58:16
     - 1,186 s
   * - ``--only lock,design,bench -j 2``
     - bench, one build
     - 1,040 s
   * - ``--only coverage -j 2``
     - coverage, one build
     - 1,094 s

In the CI run of 29ef3f3 the ECO level's mutated bench waited for the bench's build and was built from 06:08:34
to 06:24:55, after it, so its lane took about 16 minutes longer than the other two, whose mutated benches
happened to start first.

Change
------

Each level's bench, coverage and mutants are now three sign-off runs at two threads, in lanes of their own
(mk/ci.mk), so the nine builds run side by side; the ECO level's coverage and mutants wait for the patch step,
as its bench does. Each check still runs whole, with the same configuration; only the grouping into runs
changed. The three runs of the ECO level above took 1,040 to 1,186 s each beside the release run.

Result
------

A clean clone of a600512 with an empty HOME passed ``.ci/run`` with the eleven lanes: 25 steps passed and 0
failed in 1,320 s (22 minutes), against 2,951 s at the landing of 96d897b. It shared the machine with the last
hour of the release run of 1.1, whose three sign-off runs were then each in one single-threaded audit session;
the machine's memory in use peaked at 42.8 GB of 47 while both ran. The steps' times, in seconds:

======================  =======  ======================  =======  ======================  =======
step                    s        step                    s        step                    s
======================  =======  ======================  =======  ======================  =======
bench_final             686      bench_base              702      bench_eco1              975
coverage_final          703      coverage_base           706      coverage_eco1           1,002
mutants_final           1,020    mutants_base            989      mutants_eco1            1,319
place_final             76       place_base              58       equiv_final             23
early_final             755      early_base              807      early_eco1              219
======================  =======  ======================  =======  ======================  =======

The ECO level's mutants bound it: they wait for the patch step and build a larger model. The other steps
(lock, the floorplan, flow and pin checks, the depth runs, the patched synthesis) took 0 to 12 s each.

With the ECO 2 level
--------------------

The ECO 2 level adds three lanes (its patch step and bench, its coverage, its mutants), and its synthesis and
early sign-off follow the ECO 1 level's in the depth lane, fourteen lanes in all. A clean clone of 31f1ea0 with
an empty HOME passed ``.ci/run`` at niceness 10: 31 steps passed and 0 failed in 1,497 s (25 minutes). It ran
beside two whole sign-off runs of the trial layouts (the final's and ECO 2's, three and two jobs), so the time
is an upper bound. The ECO 2 level's three runs bound it (bench 1,316 s, coverage 1,368 s, mutants 1,497 s),
then ECO 1's mutants (1,105 s); the patched bench is the largest of the four levels'. A run of ECO 1's
sign-off that shared the machine at the start was stopped after ten minutes of CI, when the machine's free
memory fell to 2.7 GB.
