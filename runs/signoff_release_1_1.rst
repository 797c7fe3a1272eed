Release run of 1.1: sign-off from a clean checkout
==================================================

Release 1.1 is commit 96d897b. It was run as a new user would run it: a fresh clone of the repository beside
the locked limits, an empty build folder (a link to a new folder under /var/cache), and ``make signoff
SIGNOFF_FLAGS=--record``, started at 09:40. That rebuilt synthesis, the base and the final, built the final with
ECO 1 on the final's routed database, wrote the hand-off views of all three, compared the pins, ran the three
sign-off runs side by side with the own checks and the read-back, and renewed runs/signoff.csv. It ended at
13:55 with ``signoff: 0 of 12 parts failed`` and exit status 0, after 15,303 s (4 h 15 min).

96d897b differs from 4e981ab, the commit of the first release run, only in documents and run records, none of
which the build reads. That first run was stopped at 08:47 the same day, after 3 hours
2 minutes, while its sign-off runs were in their constraint audits; every check that had ended there had
passed. Two earlier starts were stopped within minutes: one at e86a93b, whose ECO level named the new runs
in its design description without their leading ``+`` and listed 21 runs where sign-off takes 12, and one at
29ef3f3, to add the ECO's bound on the nets rerouted.

Verdicts
--------

::

    SIGNOFF PASS tbs_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pin comparison: verdict: PASS, no differences
    summary: complete, every part passed
    signoff: 0 of 12 parts failed
    make signoff exit 0 after 15303 s

``lock`` passed in all three runs (3 of 3 items). ``record`` is not applicable in a run with ``--record``,
which writes the figures instead of comparing them: the ECO level wrote 23 figures, and the final's and the
base's rows came out as release 1.0.1 had written them. On the ECO level the checks that the other levels do
not have passed too: ``frozen`` (5 of 5 kept: ports, placement, pins, pin order, outline, with an empty except
list) and ``goals`` (10 of 10).

The ECO level's goals, as the command printed its figures:

=====================  ==========  ==================================================================
figure                 value       goal
=====================  ==========  ==================================================================
cells_moved            0           0
cells_removed          0           0 (the fill cells that gave way are not counted)
cells_resized          0           (recorded)
cells_added            351         at most 700
nets_rerouted          729         at most 2,000
setup_slack_ns         0.043768    at least 0.020, every mode and corner
hold_slack_ns          0.00609     at least 0.005, every mode and corner
=====================  ==========  ==================================================================

Its other figures: mutants 30 of 30 caught and 19 of 20 in control logic (one set aside by rule), line
coverage 99.50% and branch coverage 98.88%, DRC 0 violations, static IR drop 2.29%, power in the workload
176.9 mW with the SRAMs' estimate, cell area 14,521.9 um2, 70,925 placed cells.

Wall time of each part
----------------------

The layouts and views were built first, one revision after another: 53 minutes for the final, the base and the
ECO (synthesis, the stages of the final 829 s and of the base 781 s, the ECO stage 286 s, the released ECO
repair 93 s and final stage 245 s on the ECO database, the patched synthesis 11 s). The parts then ran side by
side and printed:

======================  ========
part                    seconds
======================  ========
own-checks-final        962
readback-final          11
own-checks-base         831
readback-base           10
own-checks-final_eco1   904
readback-final_eco1     11
signoff-base            12,466
signoff-final           12,540
signoff-final_eco1      12,673
summary (each)          0 to 1
======================  ========

The own checks and the read-backs ran one after another in one lane, and the three sign-off runs at three jobs
each. Each sign-off run is bound by its constraint audits: a run starts the shift mode's audit only when the
functional one has ended, and each took 61 to 75 minutes (from its process start to the end of its log). The
functional audits started about an hour into the runs, once the timing sessions, equivalence and bench had
freed the jobs. The CI run of a600512 (runs/ci_time.rst) shared the machine from 13:15 to 13:37, while the three
runs were in their shift audits.

Worst paths by mode and corner
------------------------------

From build/signoff/tbs_REV/timing/MODE/CORNER/sta.tsv of the run, slack in ps.

Final with ECO 1:

======  ======  ======  =============================================================================
mode    corner  slack   path
======  ======  ======  =============================================================================
func    SS      43.8    setup, ``tok_free_valid`` to ``u_token.state[0]``
func    SS      20.1    hold, ``g_bank[3].u_bank.data_q[29]`` to a queue data flop (scan link)
func    TT      144.2   setup, ``rd_req_half`` to ``rd_req_ready``
func    TT      13.3    hold, ``u_fill_in.rotation_q[18]`` to ``u_fill_in.data_q[590]`` (scan link)
func    FF      164.6   setup, ``rd_req_half`` to ``rd_req_ready``
func    FF      6.09    hold, queue mask entry to entry (scan link, ``g_slice[5]``)
shift   SS      2932    setup, ``rst_core_n`` to ``rd_rsp_valid``
shift   SS      20.1    hold, as in func (13.3 at TT, 6.09 at FF)
======  ======  ======  =============================================================================

The final's and the base's paths and slacks equal release 1.0.1's (runs/signoff_release_1_0_1.rst): setup
44.1 and 46.0 ps, hold 6.09 and 6.06 ps. Against the final, the ECO cost 0.3 ps of setup at SS on the same
path. The final's worst hold path at SS (``g_bank[1].u_bank.g_merge.mask_q[2]`` into a queue mask flop, 19.7
ps) reads 20.5 ps on the ECO level, so another scan link, at 20.1 ps, is now the worst there; hold at FF is
unchanged.

The ECO against release 1.0.1's final
-------------------------------------

=====================================  ==================  ==================
figure                                 final, 1.0.1        final with ECO 1
=====================================  ==================  ==================
setup slack, every mode and corner     44.1 ps             43.8 ps
hold slack, every mode and corner      6.09 ps             6.09 ps
cells added, removed, moved, resized                       351, 0, 0, 0
nets rerouted                                              729
hold cells                             3,271               3,275
cell area                              14,466 um2          14,522 um2
power in the workload (estimate)       176.9 mW            176.9 mW
static IR drop                         2.29%               2.29%
read-back, largest difference, SS      2.62 / 1.18 ps      2.80 / 1.33 ps
read-back, largest difference, FF      1.89 / 1.15 ps      2.06 / 1.34 ps
clk_core skew, SS / TT / FF            37.7 / 28.7 / 25.1  37.7 / 28.7 / 25.4
bank local skew (final stage)          25.5 ps             24.7 ps
SLVT share                             1.15%               1.19%
gated flops                            99.51%              99.50%
idle ratio, SS / TT                    2.61% / 1.68%       2.65% / 1.72%
scan chains, longest                   40, 721 flops       40, 685 flops
=====================================  ==================  ==================

Read-back differences are setup / hold, top against the block without clock reconvergence credit. The base's
read-back was 2.40 / 1.46 ps at SS and 2.08 / 1.54 ps at FF.

The rebuilt final's and base's final.def equal release 1.0.1's byte for byte (SHA-256 658e057e... and
44a7f791..., against that run's build folder on this machine), and the ECO's final.def (2b5e1eea...) equals
that of the stopped run at 4e981ab, whose ECO figures runs/eco1.rst gives as trial 7: 351 cells added (98 scan
flops, one clock gate, three clock buffers, 242 cells of logic, 4 hold cells, 3 repair cells), so 3,275 hold
cells. The command's nets_rerouted of 729 counts every net whose wires differ from the released database's,
where the ECO stage's own count was 507 nets routed again and the released repair's 8.

What was missed
---------------

Every check of the three runs passed, and the release passes. Three goals of the plan stay open, with their
rows in tb/pending:

- Hold cells: 3,275 in the final with ECO 1 (3,271 of the released final and 4 that the ECO's repair added),
  3,271 in the final and 4,132 in the base, against the goal of under 3,000. The ECO keeps the released
  cells as they are.
- Bank local skew: 24.7 ps in the final with ECO 1, 25.5 ps in the final and 30.0 ps in the base (final stage
  reports), against the plan's 15 ps. Hold repair covers it.
- The SRAM has a typical view only, so power, IR drop and the SRAM paths are estimates.

The weaknesses of the ECO level's bench that runs/eco1.rst lists stay: no run takes FILL_STALL_COUNT past
5,138, the reset-edge case of the model, the counters of one copy not checked against each other, and a
background read that can start just after polling stops.
