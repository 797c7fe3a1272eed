Intrados-TBS design review
==========================

The plan was reviewed before design work began, by reviewers who had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets and kept only faults that they
could show with a failing case (R1 to R12). A second review of the corrected plan found six more cases (S1 to
S6). After RTL freeze the queue's slice clock gates were split by bit group to cut the hold cells on scan
links, and that change was reviewed from the requirements, the plan and the change alone (T1 to T6). The Intrados-TBS plan has been fixed for every row. A fault "blocks" if it breaks a function or misses a
target, and "degrades" if it costs margin or leaves an outcome unspecified. The last column says which run
showed each fix and where it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Short tiles with the DMA running ahead while the array holds both halves put two phases of one half in
       the queue. One held-beat count per half then keeps the first of them from being offered, so
       ``fill_ready`` stays low for good, and a one-bit tag cannot tell the phases apart.
     - blocks
     - ``fill_ready`` drops while the half under the fill pointer has a closed phase not yet offered. A half
       then has at most one unoffered phase queued, and one tag bit is enough.
     - +test=runahead passes on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0); the Murphi models find no error
   * - R2
     - Held beats released a fixed time after a return lose one SRAM slot per hand-over. The backlog grows by
       a beat a phase and the rate falls to L/(L+1), 140.25 GB/s for 256-row tiles.
     - blocks
     - Held beats issue by slot, the first one writing on the edge after the last read accepted before the
       return. The interface states the sequencer's conditions for full rate.
     - +test=workload and +test=handover with leads of 8 and 32 beats pass at 140.8 GB/s both ways on both
       revisions at the built depth of 18 (``make sim-base`` and ``sim-final`` at 88ba9e0), and with the RTL built at depths 8 and 32
       (``make depths`` at 88ba9e0); murphi/pipeline.m
   * - R3
     - Blocked bits registered from the current token state leave ``rd_req_ready`` high in the cycle after a
       return. That read shares an SRAM slot with the first held write.
     - blocks
     - Blocked bits are computed from the next state, with the cycle's return and take included.
     - +test=returns passes on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0); murphi/pipeline.m
   * - R4
     - Selecting a blocked bit per row group by ``rd_req_addr`` is a 64:1 selection of about 227 ps before
       wire, against 242 ps from port to port. With the wire to the control region it misses by 17 to 43 ps.
     - blocks
     - One registered blocked bit per half, selected by ``rd_req_half``. Reads of a half wait until its whole
       closed phase is written.
     - placement: met after the read-ready registers were held beside the pins (runs/placement_timing.rst);
       sign-off slack passed on the routed final of 7c1467a (runs/signoff_freeze.rst); on the layouts of
       71e2c4a the block's own run gives ``rd_req_ready`` 55.4 ps of setup at SS on the final and 37.6 ps on
       the base (read-back at 88ba9e0, runs/handoff_readback.rst)
   * - R5
     - A scan flop as the reset synchronizer's second stage asserts the reset only at a clock edge. Meanwhile
       ``fill_ready`` stays high and beats, a last beat among them, are accepted and lost.
     - blocks
     - Reset synchronizers are non-scan flops with asynchronous clear, bypassed by ``test_mode``. Every ready
       and valid output is ANDed with the synchronized reset, and clock-gate enables are forced on in reset.
     - +test=resets passes from a random start on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0)
   * - R6
     - A reset of one clock domain clears only its own side of a toggle handshake. A counter clear then runs
       twice, or a write made during the reset is answered OKAY and lost.
     - blocks
     - Both sides of every handshake are cleared while either domain is in reset, and held data is never
       reset. Core-side registers answer ERROR during a core reset.
     - +test=resets and +test=ahb pass on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0)
   * - R7
     - A chain count that follows each revision's flop count (about 28 chains in the base, 31 or more in the
       final) gives the two revisions different scan ports.
     - blocks
     - K = 40 in both revisions, fixed from the final's flop count with margin.
     - 40 chains in both revisions, at most 669 flops, and the pin comparison finds no difference
       (``make signoff`` at 71e2c4a); the scan shift simulation through every chain passed on the layouts of
       7c1467a (runs/own_checks.rst) and has not been run on those of 71e2c4a
   * - R8
     - A sticky error bit kept in the core domain is not cleared in time for an AHB read in the next cycle,
       and when the clear shows depends on the clock phase, so no outcome can be specified.
     - degrades
     - Sticky bits live in the fabric domain. A write to a core-side control holds ``ahb_hreadyout`` low
       until a fresh snapshot has arrived.
     - +test=ahb passes on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0)
   * - R9
     - The outline first planned (295 x 185 um) holds less cell area at 47% than the final needs, and the
       planned channel densities do not add up.
     - degrades
     - Estimate corrected to about 305 x 190 um, with 12 to 14 um channels at about 60%. The outline is set
       at RTL freeze from the synthesized final.
     - the final starts placement at 47.48% in the 302.832 x 189.270 um outline (``make signoff`` at
       71e2c4a); channels at 59% (final) and 52% (base) in an earlier placement (runs/placement_timing.rst)
   * - R10
     - Hold into the macro inputs was budgeted at zero skew, but the macros and their registers sit under
       different root gates, bounded only by the 80 ps target. That needs up to 108 ps, two or three delay
       cells on each of 2,208 pins.
     - degrades
     - Each bank's macro input and write registers share a branch with its macros, at about 15 ps local
       skew. One delay cell per macro input is counted in the estimate.
     - first routed layouts: local bank skew 31 ps at SS, above the 15 ps goal, and hold met at FF with
       21,190 hold cells, most on scan links between clock gates (runs/clock_tree_hold.rst,
       runs/route_first.rst). Chains walked with a gate penalty cut that to 11,877 (runs/signoff_freeze.rst),
       and hold repair without padding to 7,312 on the final and 7,493 on the base, with sign-off hold met
       at every corner and local bank skew 25.7 ps on the final (layouts of 7c1467a, runs/hold_repair.rst).
       The layouts of 71e2c4a hold 3,095 and 4,890 hold cells, the flow's own hold slack at FF is 6.08 and
       6.11 ps, and local bank skew is 34.9 ps on the final and 34.6 ps on the base (final stage of
       ``make signoff``, runs/cell_origin.rst); sign-off read 2.8 ps of hold on the final at 3595090. The
       layouts of 4049892 (release 1.0), whose ECO reads wires extracted as sign-off extracts them, hold 3,159
       and 4,957 hold cells with local bank skew 36.2 and 39.4 ps (runs/hold_extraction.rst). The released
       layouts of 5e03347 (release 1.0.1), whose budgets count from sign-off's own reference registers, hold
       3,271 and 4,132 with local bank skew 25.5 and 30.0 ps, and sign-off hold is given in
       runs/signoff_release_1_0_1.rst (runs/reference_registers.rst)
   * - R11
     - With 128 mask bits in every queue entry the final is 10 to 13% larger than the base, so no single
       depth gives both 48,000 and 52,000 cells.
     - degrades
     - The depth is set from the final, nearest 52,000 cells, and where the base lands is recorded (expected
       near 46,500).
     - first synthesis: final 51,026 cells at depth 18, base 44,289 (runs/synthesis_depth.rst); with the
       split gates 52,582 and 46,034 (synthesis in ``make signoff`` at 71e2c4a), 14% apart, so the base
       starts placement at 42.15% (the plan, section RTL freeze)
   * - R12
     - With the half-0 macro flipped, a read bit's two outputs are up to 172 um apart and the channel's
       vertical tracks are about 90% used.
     - degrades
     - The half-0 macro is not flipped. Stacked or half-1 flipped is decided at first placement from track
       use, and the channels are 12 to 14 um wide.
     - placement congestion map (doc/images, layouts of 7c1467a) with both halves stacked the same way;
       routed with no overflow (runs/route_first.rst); the layouts of 71e2c4a, stacked the same way, route
       with no violation (final stage of ``make signoff``)
   * - S1
     - The blocked bit clears only after the last beat of a closed phase has issued, so the SRAM edge after
       that beat's write stays unused. Every hand-over loses a slot, as in R2.
     - blocks
     - Early clear. The half opens in the cycle in which its last beat is certain to issue, if that beat is
       unmasked, and the first read takes the edge after the write.
     - +test=masked checks the exact cycle of the first read, +test=handover and +test=workload the rate;
       all pass (``make sim-base`` and ``sim-final`` at 88ba9e0); murphi/pipeline.m
   * - S2
     - The halves are returned in the opposite order to their offers while the DMA runs ahead. The next
       phase of the half returned first is offered although its beats wait in the queue behind held beats of
       the other half, so its reads stay blocked and phases reach the array out of fill order.
     - blocks
     - Offers follow the offer pointer, so phases are offered strictly in fill order.
     - +test=returns and +test=tokens pass (``make sim-base`` and ``sim-final`` at 88ba9e0); murphi/messages.m
   * - S3
     - The sequencer returns a half that it took early, before the last beats of its phase have left the
       queue. Flipping the tag at once makes those beats look like held beats of the next phase, which they
       later overwrite.
     - blocks
     - The return is kept pending, with reads blocked, and takes effect in the cycle in which the last beat
       issues.
     - +test=returns passes (``make sim-base`` and ``sim-final`` at 88ba9e0); both Murphi models
   * - S4
     - A core reset arrives while a COUNTER_CTRL write waits for its handshake. The write then never
       completes, or completes with OKAY although the core side has lost it.
     - blocks
     - The waiting write ends with an ERROR response, and COUNTER_CTRL holds its reset value.
     - +test=ahb passes on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0)
   * - S5
     - An AHB transfer's address phase completes while the fabric side is in reset. The reset clears the
       slave's record of it, so after the release its data phase ends with OKAY and nothing done.
     - blocks
     - The transfer is recorded in a flop that is not reset, and its data phase ends with ERROR after the
       release.
     - +test=ahb passes on both revisions (``make sim-base`` and ``sim-final`` at 88ba9e0)
   * - S6
     - A reset asserted asynchronously in one domain clears that domain's toggles at a time unrelated to the
       other clock. The other domain takes the change for a toggle edge and replays a transfer.
     - blocks
     - Each reset crosses into the other domain through a clocked two-flop synchronizer, toggles pass three
       stages, and edge detection is blocked while the other domain's reset is seen.
     - +test=resets, with each reset in every half cycle of a control write, passes (``make sim-base`` and ``sim-final`` at 88ba9e0).
       Zero-delay simulation cannot show the race itself, so the structure rests on sign-off's crossings
       check, which passed on the routed final of 7c1467a (runs/signoff_freeze.rst) and is not yet recorded
       for 71e2c4a
   * - T1
     - The split helps only if each 32-bit group lies in its own stretch of the channel. Nothing forces that:
       with the half-1 macro flipped, a bit's two write pins would sit symmetric about the middle of the
       column for every bit, no pin would pull the slice into bit order, and each gate's flops would spread
       over the whole slice again. The RTL comment and the plan also disagreed on how many tree buffers a
       group's gates share.
     - degrades
     - Both macros of a column stand the same way (the floorplan keeps the half-1 macro unflipped), so pins
       keep bit order. The comment now says one or two buffers, as the plan does. No check on the spread of a
       gate's flops was added; the layout record measures it instead.
     - in the first tree stage of the split final (f01c33f) the 18 gates of one group lay within about 10 um
       and hung on 2.6 tree buffers on average (runs/clock_gate_split.rst)
   * - T2
     - 432 more gate clock pins sit behind the fill root gate, about 2.5 fJ a cycle each, about 1.2 mW at full
       fill rate. The root gate stays open while the queue holds beats, including beats waiting for a return,
       so idle power also rises in that state. The plan gave neither.
     - degrades
     - The plan now states the root gate's enable (a beat in the input stage or at the queue head) and the
       cost. Idle power is measured with an empty queue, which is the state the 15% limit names.
     - idle ratio of the final 2.65% at SS and 1.53% at TT before (layout of 7c1467a, runs/own_checks.rst),
       2.51% and 1.50% after (``make check-idle-final`` at 88ba9e0 on the layout of 71e2c4a); sign-off power
       of the split layouts is not recorded yet
   * - T3
     - The change lands after RTL freeze, so the freeze table's cell counts and start utilizations are stale.
     - degrades
     - The plan's freeze table now gives the counts and utilizations of the split RTL, with the outline,
       macros and pins unchanged.
     - 47.48% and 42.15% at the start of placement (floorplan stage of ``make signoff`` at 71e2c4a)
   * - T4
     - The plan cited no run for the hold cells that motivate the change, set no target for them, and nothing
       would notice if synthesis merged the four equal gates of a slice.
     - degrades
     - The layout record gives the cells before and after by origin, against a target of under 3,000 a
       revision. Synthesis keeps every instantiated gate, and its summary counts them (630 in both revisions).
       No CI step checks that count.
     - 3,095 hold cells in the final and 4,890 in the base on the layouts of 71e2c4a, 3,159 and 4,957 on
       those of 4049892, and 3,271 and 4,132 on the released layouts of 5e03347, so the target is missed in
       both (runs/clock_gate_split.rst, runs/cell_origin.rst, runs/reference_registers.rst); 630 gates in
       the synthesis summaries of ``make signoff`` at 71e2c4a, 4049892 and 5e03347
   * - T5
     - The queue's data and mask flops take no reset, but the plan listed only SRAM contents and held crossing
       data as never reset.
     - degrades
     - The plan's reset section now lists the queue entries' contents and says why they cannot be seen.
     - the plan, section Resets
   * - T6
     - The fill queue's opening comment grew past four sentences and repeated the reason given at the gates.
     - blocks (style only)
     - The comment is back to four sentences.
     - rtl/tbs_fill_queue.sv

ECO 1 (fill stall counter on the final)
---------------------------------------

The plan's section on ECO 1 was reviewed in one pass, from the requirements, the plan and the released
interface and plan documents only, across ordinary operation, limits, mode changes and the budgets. The plan
was fixed for each finding. Figures come from the release run of 1.1 at 96d897b (runs/signoff_release_1_1.rst,
runs/eco1.rst), which signed the ECO level off, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The released final is routed and filled, so every free site near the control region holds a filler.
       Placing 500 to 700 ECO cells there removes released cells, which breaks "no released cell moved or
       removed" and may fail the frozen placement check.
     - blocks
     - Fillers give way where new cells go, and the database is filled again; the target is "no released
       functional cell moved or removed", and only fillers may go in the frozen check's except list, with
       that reason.
     - The ECO level's frozen check in the release run of 1.1 kept ports, placement, pins, pin order and
       outline with an empty except list, since the fill cells that gave way are not counted, and its goals
       passed with cells_moved 0, cells_removed 0, cells_resized 0, cells_added 351 (at most 700) and
       nets_rerouted 729 (at most 2,000) (runs/signoff_release_1_1.rst)
   * - E2
     - 32 new held flops on the snapshot gate's net and 32 copy flops on the copy gate's net slow those
       clocks, so the released held flops' short input paths, padded to about 6 ps of hold, drop under 5 ps,
       and a repair of changed paths only never sees them. Released nets that gain a load (``fill_valid``,
       ``fill_ready``, ``ahb_haddr[5]``, the counter controls) lose setup the same way.
     - blocks
     - The new held and copy flops hang on a new buffer below each gate, beside its leaf buffers; every
       endpoint of every mode and corner is timed again after the ECO, and the repair covers the whole
       database with added cells only.
     - The ECO level's sign-off setup and hold in every mode and corner (release run of 1.1). The worst
       path into the released held bits kept its hold (28.6 ps before, 29.1 ps after, at FF) and setup
       (485.2 and 485.6 ps at SS); into the released copy bits setup went from 1470.0 to 1459.2 ps at SS, and
       between the clocks no hold is timed (runs/eco1.rst)
   * - E3
     - Repair ran before incremental routing and nothing repaired hold after it. The router's own extraction
       had read hold 6.7 ps better than sign-off in the release, so ECO endpoints padded to 6 ps before
       routing can read under 5 ps in sign-off (most likely ``fill_valid`` into the new event flop).
     - blocks
     - After incremental routing, the release flow's routed hold and setup repair runs on the ECO database
       with the release's extraction and margins (6 ps, 7 ps from inputs into registers), and its repairs
       are routed and extracted again.
     - The ECO level's sign-off hold, goal at least 5 ps (release run of 1.1). On the new ends the flow's hold
       and sign-off's agreed: 28.2 ps into the new event flop in both, 22.6 ps
       into the new held bits in both, 15.1 ps in the flow and 23.2 ps in sign-off into the new index bit
       (runs/eco1.rst)

Spare cells and ECO 2
---------------------

The plan's section on spare cells and ECO 2 was reviewed against the requirements and the built design in one
pass. Its rows are numbered S1 to S5 within this table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - A spare flop whose clock sits on a tie cell is an unclocked register, which the timing tool reports
       however the pin is cased, so the constraint check fails at every level with spares. The scan, chain
       and gated-share checks also fail on flops in no chain and on a clock trace that ends at a tie.
     - blocks
     - Each spare flop hangs on the nearest gated leaf net of the clock that owns its place, with D, SI and SE
       tied. The scan and chain checks list spare flops apart by name and require them to be tied while they
       are in no chain. The final's frozen table names the spare flops in the clock tree's except list.
     - On the trial layouts: the final's frozen check kept the clock tree with 53 excepted changes, all spare
       flops (runs/spares.rst); the own checks passed 7 of 7 on the final and on ECO 2, with 51 spare flops
       among the clk_core skew pins and all 53 counted gated, and the scan shift passed through the used spare
       flop on ECO 2. The whole trial sign-off runs of the final and of ECO 2 passed constrained (19 of 19)
       and sdc (21 of 21); ECO 1's on the spare database was stopped, and the release run is still to come
   * - S2
     - Clearing ERROR[2] needs ``ahb_hwdata[2]``, which nothing read, so it had no port buffer and no wire. The
       electrical check wants a buffer on every switching port, and its hold at FF (minimum input delay 0) can
       only be met in metal.
     - blocks
     - The port takes the spare BUFx2 nearest its pin, in channel 0 level with the west pins, and its hold at
       FF is recorded beside the released ``ahb_hwdata[1]`` path.
     - On the ECO 2 trial: electrical passed (13 of 13), and hold from ``ahb_hwdata[2]`` at FF was 22.7 ps
       against 14.4 ps from ``ahb_hwdata[1]`` (runs/eco2.rst); the W1C clear of ERROR[2] has its own bench
       run (+test=refused_clear)
   * - S3
     - A comparison of a fresh synthesis with the released netlist gives only the new register and its cone.
       The refused write changes the response state's logic, and the read-back and ID change the
       ``ahb_hrdata`` outputs, none of which share a net with a fresh synthesis, so a write to 0x000 would
       still get OKAY and equiv would fail.
     - blocks
     - Only ERROR[2]'s cone comes from synthesis. The refuse term, the read-back and the ID are named gates on
       released nets: the refuse term into ECO 1's gated ``ahb_haddr[5]``, and ID bit 0 by bypassing ECO 1's
       gate on it.
     - On the ECO 2 trial, equiv against the fresh synthesis of the patched RTL and rtl against the patched
       RTL passed 6 of 6 each; the bench runs +test=refused_writes and +test=identity write each read-only
       register and read the ID (runs/eco2.rst)
   * - S4
     - The plan doubled the spare density in the middle region, but much of the fabric-side logic, the copy
       words and ECO 1's cells sit in the channel beside bank 0. At one cluster per 25 um about five clusters
       lie near the change, and ECO 2 needs 20 to 25 gates, not 10 to 15.
     - serious
     - The double density goes where the control, AHB and crossing registers were placed, found by name, and
       level with the west pins; the estimate is restated at 20 to 25 spare gates and one spare flop.
     - The spare stage's report doubled channel 0's slots 1 and 2 and channel 3's slot 1 (runs/spares.rst).
       ECO 2 used 34 spare gates and one flop from six clusters, the farthest pin 64.5 um from its spare, and
       its first trial missed setup by 373 ps until the spares were chosen by weighted wire length
       (runs/eco2.rst)
   * - S5
     - A write to 0x000 taken in the last cycle of a fabric reset ends with ERROR after the release, and the
       plan said every refused write to a read-only register sets ERROR[2]. The reset holds the bit at 0, and a
       reset never sets an ERROR bit, so a testbench written from the plan fails.
     - serious
     - A write taken while the fabric side is in reset never sets ERROR[2]; the interface's table of meeting
       cases says so.
     - The bench run +test=refused_in_fabric_reset writes a read-only register during the fabric reset and
       reads ERROR after the release

