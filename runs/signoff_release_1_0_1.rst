Release run of 1.0.1: sign-off from a clean checkout
====================================================

Release 1.0.1 is commit 5e03347. It was run as a new user would run it: a fresh clone of the repository beside
the locked limits, an empty build folder (a link to a new folder under /var/cache), and ``make signoff
SIGNOFF_FLAGS=--record``. That rebuilt synthesis, both layouts and their hand-off views, compared the pins,
ran both sign-off runs side by side, the own checks and the read-back, and renewed runs/signoff.csv. It ended
with ``signoff: 0 of 8 parts failed`` and exit status 0 after 7,887 s. Later commits change only documents, run
records, runs/signoff.csv and the project's own rows of signoff/pending, none of which the build reads.

Verdicts
--------

::

    SIGNOFF PASS tbs_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 of 8 parts failed
    make signoff exit 0 after 7887 s

``lock`` passed in both runs (3 of 3 items), since the clone lay beside the locked limits. ``record`` is not
applicable in a run with ``--record``, which writes the figures instead of comparing them.

Wall time of each part
----------------------

The layouts and views were built first (about 29 minutes for both revisions, one after the other). The parts then ran
side by side and printed:

==================  ========
part                seconds
==================  ========
own-checks-final    844
readback-final      11
own-checks-base     770
readback-base       9
signoff-final       5,947
signoff-base        6,131
summary-final       0
summary-base        1
==================  ========

The own checks and the read-back ran one after another in one lane; the two sign-off runs ran at 6 jobs each.
Each sign-off run is bound by its constraint audits, which ran for 77.8 min (final, func), 81.6 min (final,
shift), 61.7 min (base, func) and 59.5 min (base, shift), from the command file to the end of each log. With
the default 60-minute time-out three of them would have failed; the patience of 3 allows 180 minutes
(runs/signoff_timeouts.rst). A clean run of ``.ci/run`` at the same commit shared the machine for its first
33 minutes.

Worst paths by mode and corner
------------------------------

From build/signoff/tbs_REV/timing/MODE/CORNER/setup.rpt and hold.rpt of the run, slack in ps.

Final revision:

======  ======  ======  ===============================================================================
mode    corner  slack   path
======  ======  ======  ===============================================================================
func    SS      44.1    setup, ``tok_free_valid`` to ``u_token.state[0]``
func    SS      19.7    hold, ``g_bank[1].u_bank.g_merge.mask_q[2]`` to a queue mask flop
func    TT      144.2   setup, ``rd_req_half`` to ``rd_req_ready``
func    TT      12.9    hold, as at SS
func    FF      164.6   setup, ``rd_req_half`` to ``rd_req_ready``
func    FF      6.1     hold, queue entry to entry (scan link, ``g_slice[5]`` ``data_q[24]``)
shift   SS      3019    setup, ``rst_core_n`` to ``rd_rsp_valid``
shift   SS, FF  19.7    hold, as in func (12.9 at TT, 6.1 at FF)
======  ======  ======  ===============================================================================

Base revision:

======  ======  ======  ===============================================================================
mode    corner  slack   path
======  ======  ======  ===============================================================================
func    SS      46.0    setup, ``fill_valid`` to the clock gate ``u_fill_in.u_beat_gate.u_icg``
func    SS      15.4    hold, ``fill_data[912]`` to ``u_fill_in.data_q[912]``
func    TT      133.8   setup, ``rd_req_half`` to ``rd_req_ready``
func    TT      10.8    hold, ``u_fill_queue.g_slice[5].slice_head_q[12]`` to ``slice_head_q[13]``
func    FF      156.9   setup, ``rd_req_half`` to ``rd_req_ready``
func    FF      6.1     hold, queue entry to entry (scan link, ``g_slice[0]``)
shift   SS      3013    setup, ``rst_core_n`` to ``rd_rsp_valid``
shift   SS, FF  15.4    hold, as in func (10.8 at TT, 6.1 at FF)
======  ======  ======  ===============================================================================

In release 1.0 the final's worst setup path was ``tok_free_valid`` into ``u_fill_ctrl.fill_ready_q`` at 7.2 ps,
behind a 97 ps delay cell on the port's stem. The same input now heads the list at 44.1 ps, into another
register, and no delay-cell stem of either revision has a branch under 30 ps of setup (final stage log).

Before and after
----------------

=====================================  ==================  ==================  ==================  ==================
figure                                 final, 1.0          final, 1.0.1        base, 1.0           base, 1.0.1
=====================================  ==================  ==================  ==================  ==================
setup slack, every mode and corner     7.2 ps              44.1 ps             30.4 ps             46.0 ps
hold slack, every mode and corner      6.06 ps             6.09 ps             6.06 ps             6.06 ps
hold cells (tree, routing, ECO)        3,159               3,271               4,957               4,132
                                       (2,556, 217, 386)   (2,965, 241, 65)    (4,005, 653, 299)   (3,627, 410, 95)
cell area                              14,533 um2          14,466 um2          13,180 um2          12,963 um2
power in the workload (estimate)       176.9 mW            176.9 mW            176.4 mW            174.1 mW
read-back, largest difference, SS      2.9 / 1.8 ps        2.6 / 1.2 ps        8.4 / 6.8 ps (a)    2.4 / 1.5 ps
read-back, largest difference, FF      2.4 / 1.6 ps        1.9 / 1.2 ps        6.2 / 5.3 ps        2.1 / 1.5 ps
idle ratio, SS / TT                    2.55% / 1.53%       2.61% / 1.68%       3.12% / 1.72%       2.66% / 1.69%
clk_core skew, SS / TT / FF            50.3 / 30.2 / 26.8  37.7 / 28.7 / 25.1  42.3 / 36.8 / 33.5  40.1 / 31.3 / 29.5
bank local skew (final stage)          36.2 ps             25.5 ps             39.4 ps             30.0 ps
SLVT share                             1.19%               1.15%               5.37%               2.03%
gated flops                            99.51%              99.51%              99.46%              99.46%
=====================================  ==================  ==================  ==================  ==================

Read-back differences are setup / hold, top against the block without clock reconvergence credit; (a) failed
the 8 ps tolerance. Hold cells come from ``scripts/cell_origin.py`` on each run's layouts. The own checks passed
7 of 7 on each revision in both runs. runs/handoff_readback.rst gives the read-back by interface.

Pins against release 1.0
------------------------

``scripts/pin_compare.py`` on the routed final DEF of release 1.0 (md5 017e5325a60f282545a8f26b2b63d089)
and that of this run (md5 5fe117d3a09a8b894caa4628c2c2f2ec), and likewise on the two bases, found::

    category            r1.0    r1.0.1  differ
    die area               1         1       0
    core area              1         1       0
    rows                4567      4567       0
    signal pins         2394      2394       0
    supply pins            2         2       0
    macros                16        16       0
    M8 straps             18        18       0
    M9 straps             28        28       0
    M8/M9 vias           252       252       0
    verdict: PASS, no differences

The run's own comparison of its two revisions passed too (``verdict: PASS, no differences``).

What was missed
---------------

- Hold cells: 3,271 on the final, more than release 1.0's 3,159 and over the goal of 3,000, and 4,132 on the
  base, fewer than 1.0's 4,957 but over the goal. The ECO now adds only 65 and 95, since the budgets count
  from sign-off's registers. The final's tree stage added 2,965, where trial 1 of the same scripts, whose clock
  periods differed only in the last digits, added 2,471 and ended at 2,718 (runs/reference_registers.rst):
  the count moves by some hundreds with the clock tree that placement leads to.
- Bank local skew: 25.5 and 30.0 ps against the plan's goal of 15 ps; hold repair covers it.

Both stand in signoff/pending. Every other target of release 1.0 is kept, and the goals of 20 ps of setup slack
and 5 ps of hold slack are met on both revisions.
