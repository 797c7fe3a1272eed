Release run of 1.1: sign-off from a clean checkout, stopped before its end
========================================================================

The release candidate of 1.1 is commit 4e981ab. It was run as a new user would run it: a fresh clone of the
repository beside the locked limits, an empty build folder (a link to a new folder under /var/cache), and
``make signoff SIGNOFF_FLAGS=--record``, started at 05:45. That rebuilt synthesis, the base and the final,
built the final with ECO 1 on the final's routed database, wrote the hand-off views of all three, compared
the pins, and started the three sign-off runs side by side with the own checks and the read-back.

The run was stopped at 08:47, after 3 hours 2 minutes, before the three sign-off runs had ended, so **1.1 is not signed off**: no
level has a verdict, runs/signoff.csv was not renewed, and the figures below are those of the parts that had
finished. Each sign-off run had three jobs (``SIGNOFF_JOBS``), so the constraint audits of the two modes ran
one after the other; the functional audit at SS alone had run 61 minutes on the final when the run was
stopped, and release 1.0.1's audits took 78 to 82 minutes each. The whole run needs about five hours at three
jobs a level, against the 2.2 hours of 1.0.1's two levels at six.

Two earlier starts of the same command were stopped within minutes: one at e86a93b, whose ECO level named the
new runs in its design description without their leading ``+`` and listed 21 runs where sign-off takes 12 (a CI
run of the same commit failed on it at once), and one at its fix, 29ef3f3, to add the ECO's bound on the nets
rerouted.

What finished
-------------

Layouts. The rebuilt final's and base's final.def equal those of release 1.0.1 byte for byte (SHA-256
658e057e... and 44a7f791...). The ECO's stages gave the figures of runs/eco1.rst, trial 7. Pin comparison:
the final against the base and the final with ECO 1 against the base, both without a difference.

Own checks, 7 of 7 on each level, and read-back:

================  =======================================  ==============================
level             own checks                               read-back, largest difference
================  =======================================  ==============================
final with ECO 1  7 of 7 passed                            2.80 ps at SS, 2.06 ps at FF
final             7 of 7 passed                            within 8 ps at SS and FF
base              7 of 7 passed                            within 8 ps at SS and FF
================  =======================================  ==============================

Sign-off checks that had ended, all passed (N/A: not applicable, with the command's reason)::

    tbs_final: 22 passed (lock, placement, size, design, structure, grid, crossings, lvs, equiv, macros, parasitics, electrical, slack, corners, rtl, routing, coverage, power, bench, ir, gatesim, drc); not applicable: rebuilt, frozen, antenna; failed: none
    tbs_base: 23 passed (lock, placement, size, design, structure, grid, crossings, equiv, lvs, rtl, macros, power, parasitics, electrical, slack, corners, ir, routing, coverage, bench, gatesim, drc, mutants); not applicable: rebuilt, frozen, antenna; failed: none
    tbs_final_eco1: 19 passed (lock, placement, size, structure, grid, design, frozen, lvs, equiv, crossings, rtl, macros, parasitics, electrical, slack, corners, routing, bench, power); not applicable: rebuilt, antenna; failed: none

Sign-off's own worst slacks, from its endpoint reports of the finished timing sessions (timing/MODE/CORNER/
sta.tsv; the slack check had passed on all three):

================  ===========================  ============================
level             worst setup, every mode      worst hold, every mode
================  ===========================  ============================
final with ECO 1  43.8 ps, func SS             6.09 ps, func FF
final             44.1 ps, func SS             6.09 ps, func FF
base              46.0 ps, func SS             6.06 ps, func FF
================  ===========================  ============================

The final's and the base's figures equal release 1.0.1's. Not run to their end: the four audits (clocks, sdc, constrained, exceptions)
and the goals on every level, the mutants on the final and the ECO level, and on the ECO level also the DRC
deck, coverage, IR drop and the netlist simulation (gatesim). The record check does not apply to a run with
``--record``, which was to write the figures at its end. The ECO level's bench, mutants and
coverage passed in CI (below), and its mutants in a run of ``--only lock,design,bench,mutants`` before the
release (runs/eco1.rst).

CI
--

A clean clone of 29ef3f3, the commit before the ECO's nets-rerouted bound, with an empty HOME, passed
``.ci/run`` (19 passed, 0 failed) in 3,255 s at the lowest priority beside this run: over the 45-minute goal.
