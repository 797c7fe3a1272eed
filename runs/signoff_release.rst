Release run of 1.0: sign-off from a clean checkout
==================================================

Both revisions were rebuilt and signed off by one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 4049892, with an empty build folder (started 11:25, eight threads for each layout stage and for each
sign-off run). The command synthesized both revisions, laid them out to GDS, wrote the hand-off views,
compared the routed revisions' pins, macros and upper straps, ran the sign-off command on the final and then on
the base, and beside those runs the own checks and the read-back of the views. Its figures are in
runs/signoff.csv. The clone has no lock folder beside it, so the lock check reads N/A there; ``signoff lock``
in the project passes. Later commits change only documents, run records, runs/signoff.csv and the project's
own rows of signoff/pending, which nothing in the build reads, so this run is the release run of 1.0.

Since the previous run of this kind (3595090), the routing, ECO and final stages extract their wires with
OpenROAD's extractor as sign-off does (3dca3e0, 68f3e05; runs/hold_extraction.rst). The routed DEFs of this
run are identical to those of the trial build in that record.

Verdicts
--------

::

    SIGNOFF PASS tbs_final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbs_base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself ended with ``signoff: 2 of 8 parts failed`` (exit 2 after 10,995 s): the read-back of the
base's views missed its tolerance at SS (below), and the base's summary beside its views says so (``FAIL
read-back did not pass at every corner``). Every other part passed: both sign-off runs, the own checks of both revisions (7 of 7 each) and the
read-back of the final.

Worst paths by mode and corner
------------------------------

Setup and hold over every mode and corner, as the slack check gives them (slack, start and end). The shift
mode's setup paths run from the reset pin under its bound, with several nanoseconds to spare, and are left out.

Final revision:

==========  =========================================================================================
func/SS     setup 7.2 ps, ``tok_free_valid`` to ``u_fill_ctrl.fill_ready_q``; hold 19.0 ps, queue mask
            flop ``QN`` to ``g_bank[0].u_bank.rd_word[34]/SI`` (scan link)
func/TT     setup 156.6 ps, the same path; hold 10.2 ps, the same link
func/FF     setup 231.9 ps, ``fill_valid`` to the input stage's gate enable; hold 6.1 ps, queue data flop
            ``QN`` to the ``SI`` of a flop of another entry of the same slice and group (scan link)
ports       ``rd_req_half`` to ``rd_req_ready``: setup 117.4 ps at SS, hold 44.8 ps at FF
shift       hold as in func (19.0, 10.2 and 6.1 ps at SS, TT and FF)
==========  =========================================================================================

The worst hold path, at FF::

    Startpoint: u_fill_queue.g_slice[7].g_entry[16].g_group[3].data_q[9]$_DFF_P_
    Endpoint: u_fill_queue.g_slice[7].g_entry[8].g_group[3].data_q[30]$_DFF_P_
      0.0669 ^ u_fill_gate.u_icg/GCLK ... 0.1784 ^ g_entry[16].g_group[3].u_gate.u_icg/GCLK ... 0.2111 ^ data_q[9]/CLK
      0.2470 v g_slice[7].g_entry[8].g_group[3].data_q[30]$_DFF_P_/SI       data arrival time
      0.0770 ^ u_fill_gate.u_icg/GCLK ... 0.2095 ^ g_entry[8].g_group[3].u_gate.u_icg/GCLK ... 0.2464 ^ data_q[30]/CLK
     -0.0197   clock reconvergence pessimism
      0.0063   library hold time
      0.0061   slack (MET)

The worst setup path, at SS, is an input under its port budget. The budget's input delay of 365 ps counts from
the clock's arrival at the register with the mean arrival, which sign-off takes as
``g_bank[6].u_bank.g_merge.mask_q[7]`` (418.9 ps) and the flow as a queue flop (413.6 ps), so the flow's
12.5 ps came out as 7.2 ps::

    0.4189 ^ g_bank[6].u_bank.g_merge.mask_q[7]$_SDFF_PP1_/CLK
    0.3650    0.7839 v input external delay
    0.0973    0.8881 v input18867/Y (HB3xp67_ASAP7_75t_R)
              1.2460 v u_fill_ctrl.fill_ready_q$_SDFF_PP0_/D       data arrival time
              1.2986 ^ u_fill_ctrl.fill_ready_q$_SDFF_PP0_/CLK
   -0.0270    1.2716   clock uncertainty
   -0.0184    1.2532   library setup time
              0.0072   slack (MET)

Base revision:

==========  =========================================================================================
func/SS     setup 30.4 ps, ``tok_free_valid`` to ``u_fill_ctrl.fill_ready_q``; hold 18.8 ps, ``fill_desc[2]``
            to ``u_fill_in.desc_q[2]`` (port budget)
func/TT     setup 147.2 ps, ``fill_valid`` to the input stage's gate enable; hold 10.8 ps, queue head flop
            ``QN`` to the ``SI`` of another head flop of slice 5 (scan link)
func/FF     setup 206.8 ps, the same path as at TT; hold 6.1 ps, queue data flop ``QN`` to the ``SI`` of the
            same bit of the next entry (scan link)
ports       ``rd_req_half`` to ``rd_req_ready``: setup 101.1 ps at SS, hold 51.5 ps at FF
shift       hold as in func (18.8, 10.8 and 6.1 ps at SS, TT and FF)
==========  =========================================================================================

The worst hold path, at FF::

    Startpoint: u_fill_queue.g_slice[3].g_entry[7].g_group[0].data_q[15]$_DFF_P_
    Endpoint: u_fill_queue.g_slice[3].g_entry[6].g_group[0].data_q[15]$_DFF_P_
      0.0640 ^ u_fill_gate.u_icg/GCLK ... 0.1897 ^ g_entry[7].g_group[0].u_gate.u_icg/GCLK ... 0.2225 ^ data_q[15]/CLK
      0.2595 v g_slice[3].g_entry[6].g_group[0].data_q[15]$_DFF_P_/SI       data arrival time
      0.0742 ^ u_fill_gate.u_icg/GCLK ... 0.2175 ^ g_entry[6].g_group[0].u_gate.u_icg/GCLK ... 0.2575 ^ data_q[15]/CLK
      0.0080   clock uncertainty
     -0.0184   clock reconvergence pessimism
      0.0064   library hold time
      0.0061   slack (MET)

The SRAM input ``g_bank[4].u_bank.u_sram_h0.u_macro/wd_in[4]``, which the router's extraction had read at
9.0 ps and sign-off at 2.3 ps (runs/hold_extraction.rst), is no longer the worst end.

Figures before and after
------------------------

=================================  ===============  ===============  ===============  ===============
figure (sign-off)                  final, 3595090   final, 4049892   base, 3595090    base, 4049892
=================================  ===============  ===============  ===============  ===============
verdict                            PASS             PASS             not recorded     PASS
                                                                     (a)
setup slack                        19.9 ps          7.2 ps           (a)              30.4 ps
hold slack                         2.8 ps           6.1 ps           (a)              6.1 ps
power, workload (SRAMs estimated)  176.9 mW         176.9 mW         (a)              176.4 mW
cell area                          14,529 um2       14,533 um2       13,177 (flow)    13,180 um2
cells at synthesis                 52,582           52,582           46,034           46,034
hold cells (flow)                  3,095            3,159            4,890            4,957
bank local skew (final stage)      34.9 ps          36.2 ps          34.6 ps          39.4 ps
=================================  ===============  ===============  ===============  ===============

(a) the base's sign-off run of 3595090 was cut off by a restart of the machine after its slack check had
passed, and its report was lost. The layouts of 7c1467a, before the split of the slice gates, had signed off
the base at 9.7 ps of setup and 1.9 ps of hold.

Own checks, pins and read-back
------------------------------

The own checks passed on both revisions in the same run: 40 of 40 chains shift in each, the four-state start
is known, SLVT 1.19% (final) and 5.37% (base), gated flops 99.51% and 99.46%, idle ratio 2.55% SS and 1.53% TT
(final) and 3.12% and 1.72% (base), clk_core skew 50.3, 30.2 and 26.8 ps (final) and 42.3, 36.8 and 33.5 ps
(base) at SS, TT and FF. The pin comparison of the routed DEFs found no difference (``verdict: PASS, no
differences``). Each revision's summary is written beside its views (build/REV/handoff/signoff_summary.txt).

The read-back passed on the final at SS and FF (2,357 ports, largest differences 2.9 ps setup and 1.8 ps hold)
and on the base at FF (2,229 ports, 6.2 and 5.3 ps). On the base at SS it failed::

    FAIL fill_data[24]: setup 176.7 ps at the top, 184.8 ps in the block (-8.1 ps)
    FAIL fill_data[9]: setup 173.5 ps at the top, 181.8 ps in the block (-8.4 ps)
    largest difference: setup 8.37 ps, hold 6.75 ps, tolerance 8 ps
    FAIL readback SS: 2 findings

runs/handoff_readback.rst gives the cause, and the miss stands in signoff/pending.

What was missed
---------------

- Hold cells: 3,159 (final) and 4,957 (base) against the goal of under 3,000 (runs/clock_gate_split.rst,
  runs/hold_extraction.rst).
- Bank local skew: 36.2 and 39.4 ps against the plan's goal of 15 ps; hold repair covers it.
- The base's read-back at SS, by 0.4 ps over the 8 ps tolerance on two ports.

Each stands in signoff/pending. The goal of 5 ps of sign-off hold slack is met on both revisions (6.1 ps each).

Re-run on another machine
-------------------------

A later clean run of f8dff4b on another machine, with the same steps, took 12,177 s and ended with 3 of 8
parts failed. The final signed off with every figure of this record. On the base, the functional constraint
audit at SS (timing/func/SS/audit.log) was stopped by the sign-off command's 60-minute time-out, so ``sdc``,
``exceptions``, ``clocks`` and ``constrained`` ended in ERROR, and ``record`` then missed the four figures that
session gives. Every other figure equalled this record, and the base's read-back missed at SS as above.

The audit searches from each input port in turn, before and after the exceptions are applied. In a session of
its own on this run's routed final, one such search took 1.1 to 1.7 s, so about 2,600 searches take about an
hour (runs/signoff_timeouts.rst). The audits of this run lasted 58.2 min (final, func), 54.3 min (final,
shift), 54.6 min (base, func) and 62.4 min (base, shift), from the command file to the end of each log. The
verdict therefore depended on the machine. Release 1.0.1 gives both configurations a patience of 3.
