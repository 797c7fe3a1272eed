Mutants and coverage of the top-level testbench
===============================================

The sign-off mutant and coverage checks were run on both revisions with the RTL of commit 66da61d, first
with the testbench as committed there and then with the testbench and run record of the commit that adds
this file. The RTL was not changed. The commands were ``signoff run signoff/tbs_<rev>.toml --only mutants
-j 4`` and ``--only coverage -j 4``, and ``make sim-final sim-base`` passed all twelve runs on both
revisions after every change (about 1.4 s for the twelve runs of one revision).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - revision
     - check
     - bench of 66da61d
     - new bench
   * - final
     - mutants, all modules (bar 26 of 30)
     - 28 of 30
     - 30 of 30
   * - final
     - mutants, control logic (bar 14 of 20)
     - 17 of 20
     - 19 of 20
   * - base
     - mutants, all modules
     - 26 of 30
     - 30 of 30
   * - base
     - mutants, control logic
     - 17 of 20
     - 19 of 20
   * - final
     - lines (bar 90%)
     - 387 of 389 (99.49%)
     - 387 of 389 (99.49%)
   * - final
     - branches (bar 90%)
     - 172 of 176 (97.73%)
     - 174 of 176 (98.86%)
   * - base
     - lines
     - 362 of 364 (99.45%)
     - 362 of 364 (99.45%)
   * - base
     - branches
     - 166 of 170 (97.65%)
     - 168 of 170 (98.82%)

Both draws hold one mutant each that sign-off set aside by rule, and the mutant draw was the same before and
after, so the survivors below were compared like for like.

Survivors and what catches them now
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - mutant (revisions)
     - change at the ports
     - caught by
   * - ``tbs_scoreboard``, ``!head_masked`` stuck at 0 or inverted in ``head_match[0]`` of half 0 (both);
       ``accept_tag[1]`` inverted in ``head_match[0]`` of half 1 (both)
     - the early clear is lost in a cycle in which nothing issues, so the first read of the half comes one
       cycle after its unmasked last beat issues
     - ``test=masked``, hand-over cycles (below)
   * - ``tbs_scoreboard``, ``head_match[1]`` stuck at 1 in ``head_last`` of half 1 (base)
     - half 1 opens while its last beat still waits behind beats of half 0, and the first read returns the
       row as it was before that beat
     - ``test=masked``, opposite-order returns, read data check
   * - ``tbs_fill_ctrl``, reset of ``fill_ready_q`` lost (both)
     - ``fill_ready`` rises at the second ``clk_core`` edge after ``rst_core_n`` rises instead of the third
     - every run, the release check of the core ports
   * - ``tbs_read_xbar``, ``!rst_n`` inverted in the response gate enable (both)
     - the response register is no longer loaded in reset, and out of reset it is loaded in every cycle of
       the read clock, so ``rd_rsp_data`` changes in a cycle with ``rd_rsp_valid`` low after a reset
     - ``test=resets`` and ``test=ahb`` (random start), the response hold check
   * - ``intrados_tbs``, SRAM clock gate of half 1 stuck open (both)
     - none; the macros of half 1 get an edge in every cycle, but ``ce`` is low in every cycle whose access
       flag is low, because both are loaded from the same read and issue terms, and a macro does nothing with
       ``ce`` low
     - not catchable at the ports; it costs only clock power, and it is the one survivor left in each control
       draw

Hand-over cycles. The interface requires the first read of a half to be accepted no later than the cycle in
which its unmasked last beat issues, and one cycle later after a masked last beat. The issue is not visible
at the ports, so the masked run now starts with directed hand-overs against a full fill queue. With the DMA
presenting beats and the queue full, the entry that a beat frees in cycle i takes the next beat in cycle i+1.
When a phase is followed in the queue by held beats of the other half, its last beat therefore issues one
cycle before the last accept of the held phase. Three cases run for each half:

* a phase that ends in two masked beats and an unmasked last beat, and the same with a masked last beat (the
  early clear in the write cycle of a masked beat, final revision only),
* a return in the cycle of a read, with a one-beat next phase that cannot issue in the cycle after and is
  taken in that cycle,
* returns in the opposite order to the offers, with a one-beat phase of the second half taken while a phase
  of the first half still drains, and its row read first.

On both revisions the first read lands in the issue cycle of an unmasked last beat, and one cycle after a
masked one (``test=masked,seed=4``)::

    hand-over of half 0 after masked beats, last beat unmasked: first read accepted at edge 217, last beat issued at edge 217
    hand-over of half 0 after masked beats, last beat masked: first read accepted at edge 388, last beat issued at edge 387
    hand-over of half 0 after a return in the cycle of a read: first read accepted at edge 572, last beat issued at edge 572

Reset release. The bench checked that the core outputs were low up to the second edge after ``rst_core_n``
rose and that ``fill_ready`` was high at the third, but it did not look at the cycle that starts at the
second edge. ``fill_ready``, ``rd_req_ready``, ``rd_rsp_valid`` and ``tok_full_valid`` must now be low in
that cycle. A release that falls on a clock edge is skipped by these checks, because the synchronizer may
see it one edge apart from the bench's count.

Response hold. ``rd_rsp_data`` must now keep its value in every cycle with ``rd_rsp_valid`` low, except in
reset and up to the third edge after it. The interface does not say this in words. We take it from the rule
of the idle run that no output moves without a cause, and sign-off counts an output in every cycle.

Each new check was seen to fail on its mutant, both in sign-off and in hand-made copies of the RTL built
under the bench's own flow.

Coverage
--------

The AHB interconnect of the bench now has a second slave that inserts one to three wait states. Its
transfers run between the register polls of most runs and around a COUNTER_CTRL write and an ERROR response
in ``test=ahb``. This reaches the idle response state with ``ahb_hready`` low. ``test=resets`` raises
``test_mode`` for two ``clk_fabric`` cycles in the middle of some double resets, which reaches the bypass arm
of the reset synchronizers, and the core outputs are checked to stay low through it.

Two points stay uncovered on both revisions, and no exclusion was added.

* ``tbs_ahb_regs`` line 140, the ERROR_LAST state with ``ahb_hready`` low. This slave drives
  ``ahb_hreadyout`` high in that state, and the interface requires the interconnect to pass it on as
  ``ahb_hready``, so only a bus that breaks that rule can reach the arm.
* ``tbs_ahb_regs`` lines 154 and 155, the default arm of the response sequence. ``state`` is reset to
  RESP_OKAY and only ever loaded with the five codes of ``resp_t``. An exclusion by text would also have
  taken out the covered default arm of the output decode at line 186, so it was left counted.

Capture-mode reset path
-----------------------

A later mutant draw of sign-off left ``u_core_reset_sync.bypass_term`` stuck at 0 alive: no run held
``test_mode`` high outside a reset, so nothing saw that the bypass no longer let the core side out of reset.
The testmode check (run after the second resets run, ``+test=resets +next=testmode +seed=12``) measures each
release at the ports with ``scan_en`` low, in functional mode and with ``test_mode`` high, fills and reads a
tile, and reads ID and FILL_COUNT, all in capture mode.

========================================================  ================  ===================
port                                                      functional mode   ``test_mode`` high
========================================================  ================  ===================
``tok_free_ready``, edges after ``rst_core_n`` rises      2                 0 (before the first edge)
``fill_ready``, edges after ``rst_core_n`` rises          3                 1
``ahb_hreadyout``, edges after ``rst_fabric_n`` rises     2                 0
========================================================  ================  ===================

Hand-made mutants of ``tbs_reset_sync`` built under the bench's own flow:

=============================================  =========================================================================
mutant                                         result
=============================================  =========================================================================
``bypass_term`` stuck at 0, both instances     caught: ``test mode: tok_free_ready still low at edge 3 after the release``
``bypass_term`` stuck at 0, core only          caught by the same check, on the core ports only
``bypass_term = rst_in_n`` (always open)       caught by every run at start, and by the new check
``sync_term = stage[1]`` (no test gating)      not caught, and cannot be at the ports: ``rst_in_n`` clears both stages,
                                               so ``stage[1]`` is high only while ``rst_in_n`` is, and the OR equals
                                               the raw pin either way. The difference is only in the gate structure,
                                               which the crossings check of sign-off looks at.
=============================================  =========================================================================

Capture-mode check on patched RTL
---------------------------------

The two parts of the testmode check that no mutant had reached, the FILL_COUNT read in test mode and the
functional release of ``ahb_hreadyout``, were each seen to fail on a patched copy of the RTL. The patches
are in sim/faults, each with a ``.expect`` file beside it. Its first line is the failure the run must print,
and any further line is another failure the run may print with it. ``make bench-faults`` copies rtl/ to
build/faults/NAME/rtl, applies the patch with ``patch -p1``, writes a file list for the copy and builds the
bench with the Verilator rule of mk/sim.mk. It then runs the testmode line of tb/runs.txt (``+test=resets
+next=testmode +seed=12``) on each build. An unpatched copy is built and run the same way and must pass as in
``make sim-final``. The target fails when a patch does not apply, a build fails, the unpatched copy fails, or
a patched run passes, misses its expected failure or prints one that its ``.expect`` file does not list. It is
run by hand and is not part of CI.

==========================  ==========================================================================
patch                       fault
==========================  ==========================================================================
``fill_count_gates_open``   ``u_cdc.scan_en`` is wired to ``test_mode``, so in capture the crossing's
                            clock gates stay open and the event counters advance on every ``clk_core``
                            edge
``hreadyout_late_release``  the fabric reset synchronizer is five flops deep (a ``STAGES`` parameter on
                            ``tbs_reset_sync``, set on the fabric instance only), so in functional mode
                            the fabric side and ``ahb_hreadyout`` leave reset at the fifth ``clk_fabric``
                            edge. The test-mode bypass is unchanged.
==========================  ==========================================================================

The run was ``make -j3 bench-faults SIM_THREADS=1`` on the final revision at f8dff4b, with uncommitted
changes to the layout flow, constraints and sign-off settings of other work in the tree, none of them in
rtl/, tb/, model/ or mk/sim.mk, and with the new files of this section not yet committed. It took 637 s of
wall time from empty build folders, almost all of it the three builds side by side at one thread each, while
other runs shared the machine. The target printed::

    revision final, run +test=resets +next=testmode +seed=12 +verilator+rand+reset+2 +verilator+seed+12
    unpatched                    pass   0.30 s
        functional mode: tok_free_ready from edge 2, fill_ready from edge 3, ahb_hreadyout from edge 2
        test mode: tok_free_ready from edge 0, fill_ready from edge 1, ahb_hreadyout from edge 0
    fill_count_gates_open        pass   0.32 s
        functional mode: tok_free_ready from edge 2, fill_ready from edge 3, ahb_hreadyout from edge 2
        test mode: tok_free_ready from edge 0, fill_ready from edge 1, ahb_hreadyout from edge 0
        BENCH FAIL at 30472.613 ns, core edge 33523: AHB  read 0x010 (size 2, trans 2): counter reads 163, between 16 and 16 expected
        BENCH FAIL at 30474.280 ns, core edge 33525: test mode: FILL_COUNT read returned 000000a3, 00000010 with OKAY expected
        BENCH FAIL: 2 failed checks, first: AHB  read 0x010 (size 2, trans 2): counter reads 163, between 16 and 16 expected
    hreadyout_late_release       pass   0.25 s
        functional mode: tok_free_ready from edge 2, fill_ready from edge 3, ahb_hreadyout from edge -1
        BENCH FAIL at 22417.670 ns, core edge 24662: functional mode: ahb_hreadyout still low at edge 4 after the release
        test mode: tok_free_ready from edge 0, fill_ready from edge 1, ahb_hreadyout from edge 0
        BENCH FAIL: 1 failed checks, first: functional mode: ahb_hreadyout still low at edge 4 after the release
    total 0.94 s, 0 failed

The FILL_COUNT read also fails the bus monitor's counter check, one ``clk_fabric`` cycle before the testmode
check, because the monitor holds every register read to the model's bounds and these are 16 to 16 after the
test-mode tile. No wrong value can pass the one and fail the other, so that message is listed as allowed for
this patch. Nothing else in the run fails. A plain error in the count is a poor fault for this check. With the
fill counter cleared to 1 instead of 0, the monitor fails the resets part of the same line long before the
testmode part (first ``BENCH FAIL at 219.897 ns, core edge 242: AHB  read 0x010 (size 2, trans 2): counter
reads 36, between 35 and 35 expected``). The gate wiring changes the counters in capture mode only.

One extra synchronizer stage does not reach the ``ahb_hreadyout`` check. ``ahb_hreadyout`` then rises at the
third edge, which the functional check accepts, and the run fails on the test-mode release instead
(``BENCH FAIL at 29627.445 ns, core edge 32593: test mode: ahb_hreadyout high from edge 0 after the release, 1
expected``), because the bench expects the bypass to save two edges. The check needs at least three more
stages. These two copies were built by hand with the Verilator command of mk/sim.mk and are not in
sim/faults.

The target was also seen to fail on bad input: a patch with stale context (``Hunk #1 FAILED at 372``,
``does not apply to rtl/``), the ``.expect`` file of ``hreadyout_late_release`` replaced by that of the
FILL_COUNT patch (``expected failure missing``), and a patch that changes only a comment (``run did not fail:
BENCH PASS``). The first run of the target failed as well, because Verilator pads the word ``read`` in the
monitor's message to the width of ``write``, so the allowed line now starts at ``read``.

``make -j3 bench-faults SIM_THREADS=1 REV=base`` at the same commit gave the same verdicts and printed the same
bench lines (599 s of wall time, builds included).

Open points
-----------

* ``tok_free_ready`` rises at the second ``clk_core`` edge after ``rst_core_n`` rises, the edge at which the
  synchronizer releases the core side. The interface says both that the core ports are ready from the third
  edge and that ``tok_free_ready`` is high whenever the core side is out of reset. The bench holds
  ``tok_free_ready`` to the second rule only, and the interface should say which one applies.
* The response hold check rests on the idle rule, not on a sentence of the interface.
* Gate-level simulation was not run with the new bench.
* Changing ``test_mode`` outside reset is not specified, and the bench only changes it while both resets are
  held.
