# Intrados-TBS

Intrados-TBS is a double-buffered activation tile buffer that sits beside a tensor core of a training
accelerator. A DMA engine fills one half of the buffer over a 1024-bit fill stream while the tensor array reads
the other half, by row or by word column, and the core sequencer passes the halves back and forth with tokens.
Each half holds 256 rows of 1024 bits in eight 256x128 single-port SRAMs with a diagonal skew, so a row write
and a word-column read each touch every bank once. A 32-bit AHB-Lite slave on its own clock gives status,
counters and error bits. The block is built in ASAP7 at 1.1 GHz, flat, in two revisions with the same ports,
outline, macro placement and pins: `base`, and `final`, which adds byte-masked fills done as
read-modify-write. The final drop is the final with ECO 1, which adds a fill stall counter (FILL_STALL_COUNT
at 0x020, ID 0x5442_5302) as a functional ECO on the final's routed database. Release 1.2, not yet signed off,
puts spare cells into the final's layout and adds ECO 2 (writes to read-only registers refused and recorded in
ERROR[2], ID 0x5442_5303) as a metal-only change on the final with ECO 1.

![Placed final revision](doc/images/layout_place_final.png)

The picture shows the placed final revision: eight bank columns of two SRAMs each (half 0 above half 1), the
bank logic and queue slices in the channels beside them, and the control and crossbars in the sparse middle
region. Pictures of the routed revisions are in doc/images. All come from the layouts of the release run of
1.0.1 (`make images-REV images-route-REV` on that run's build).

**Status:** Release 1.1 is commit 96d897b, and it is the latest release signed off (runs/signoff_release_1_1.rst).
Its final drop's hand-off is the final with ECO 1.

Release 1.2 is **not signed off**. Its release run, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of 2f7369b with an empty build folder, built the base, the final with its 53 clusters of spare cells,
the final with ECO 1 and the final with ECO 2, and gave SIGNOFF PASS for tbs_base (28 checks), tbs_final (29)
and tbs_final_eco1 (29), with own checks 7 of 7, read-backs, pin comparisons and ECO 2's mask list passing on
every level. tbs_final_eco2 failed: 26 checks passed, goals 11 of 11 among them (no cell added, removed, moved
or resized, 154 nets rerouted, setup 43.6 ps, hold 6.10 ps), but size, equiv and the netlist half of gatesim
could not run, because `make signoff` did not build ECO 2's synthesized netlist. The run exited 2 after
18,565 s with `signoff: 2 of 17 parts failed` (runs/signoff_release_1_2.rst). 18cf3ce adds that netlist to
`make signoff`. The base's rebuilt DEF still equals release 1.0.1's (5e03347), and it is the revision at first
samples.

The commits after 2f7369b also mend two port rules around resets (`rd_rsp_data` held through a core reset,
and a selected IDLE answered at once during a fabric reset), time each reset's assertion through its
synchronizer to every flop and gated output, narrow the unread-input allowances, and lay every level out
again with a setup margin of 25 ps in the ECO stage and a new spare assignment for ECO 2
(runs/reset_rules.rst). A second release run at 9b54469 gave SIGNOFF PASS for the base only: the final failed electrical (no port buffer on `fill_valid`) and goals (676 spare cells, 689 asked), ECO 1 failed frozen (one released cell shifted two sites by the ECO stage's repair, mended in the ECO 1 hooks since) and was stopped by the kernel for memory, and ECO 2 failed electrical (slew at a spare's inputs, and `fill_valid`); runs/signoff_release_1_2.rst. Before that run their layouts existed as trials only, where every level met timing in the flow (setup at
least 26.4 ps, hold at least 5.5 ps), the own reset check passed and ECO 2 stayed in metal; the bench,
coverage and mutants of all four levels passed. The RTL was frozen at 1020017, with the split of the queue's
slice clock gates (f01c33f) and the two reset mends (95a0b31) after it; ECO 1 and ECO 2 are patches to copies
of it (eco/eco1/, eco/eco2/). Queue depth 18, 40 scan chains, outline 302.832 x 189.270 um. Open: the
sign-off of the four levels at one commit, the hold-cell goal and the plan's bank skew goal (see the open
items).

## Targets and results

Every figure comes from the release run of 1.2 at 2f7369b, unless its row names another run; ECO 2's
sign-off there failed on three checks that could not run (see the status). The layouts of the later commits,
with the reset mends, are trials whose figures runs/reset_rules.rst gives.

| target | limit | base | final | final with ECO 1 | final with ECO 2 | measured by |
|---|---|---|---|---|---|---|
| fill and read rate, sustained workload | at least 140.8 GB/s | 140.8 | 140.8 | 140.8 | 140.8 | sign-off bench |
| read latency, uncontended | at most 6 cycles | 5 | 5 | 5 | 5 | sign-off bench |
| fill and read rate and read latency, RTL at queue depths 8 and 32 | as above | 140.8, 5 cycles | 140.8, 5 cycles | not run | not run | `make depths` (runs/queue_depths.rst) |
| setup, every mode and corner (SS 0.63 V 100 C binds) | no negative slack (goal 20 ps) | +46.0 ps | +45.2 ps | +44.4 ps | +43.6 ps | sign-off slack |
| hold, every mode and corner | no negative slack (goal 5 ps) | +6.06 ps | +6.04 ps | +6.10 ps | +6.10 ps | sign-off slack |
| clk_core skew over every flop and SRAM clock pin | at most 80 ps | 40.1 SS, 31.3 TT, 29.5 FF ps | 37.7 SS, 28.6 TT, 25.1 FF ps | 37.6 SS, 28.6 TT, 25.1 FF ps | 37.6 SS, 28.6 TT, 25.1 FF ps | own check |
| SLVT share of cells | at most 35% | 2.03% | 1.14% | 1.17% | 1.17% | own check |
| gated flops | at least 90% | 99.46% | 99.51% | 99.50% | 99.50% | own check |
| idle over workload standard-cell power | at most 15% | 2.66% SS, 1.69% TT | 2.61% SS, 1.68% TT | 2.65% SS, 1.71% TT | 2.66% SS, 1.72% TT | own check |
| static IR drop | at most 3% per rail | 1.86% | 2.29% | 2.29% | 2.29% | sign-off ir |
| outline | 1.6:1, fill north, read south, tokens and AHB west | 302.832 x 189.270 um | same | same | same | floorplan check |
| utilization at the start of placement | final 47%, base near 43% | 42.15% | 47.48% | the final's | the final's | floorplan stage |
| pins, macros and M8/M9 straps | equal in every revision | equal | equal | equal | equal | `make pin-compare`, `make pin-compare-eco1`, `make pin-compare-eco2` on the routed DEFs |
| routing and DRC | no violation | 0 router violations, sign-off routing and drc pass | same | same | same | flow; sign-off |
| cells at synthesis | final nearest 52,000 | 46,034 | 52,582 | 52,875 | 52,837 (`make synth-final_eco2` after the run) | synthesis summary |
| ECO 1: released cells moved, removed, resized | none | | | 0, 0, 0; frozen passed | | sign-off frozen and goals |
| ECO 1: cells added, nets rerouted | at most 700, at most 2,000 | | | 355 and 684; goals passed | | sign-off frozen and goals |
| ECO 2: cells added, removed, moved, resized | none (metal only) | | | | 0, 0, 0, 0; frozen passed with base layers kept | sign-off frozen and goals |
| ECO 2: nets rerouted; masks | at most 300; metal and via only | | | | 154; M2 to M7 and V1 to V6 | sign-off goals; `make mask-list` |
| hold cells | goal under 3,000, and fewer than release 1.0 (4,957 base, 3,159 final) | 4,132 (under 3,000 missed) | 3,271 (both missed) | 3,279 (under 3,000 missed) | 3,279 (under 3,000 missed) | scripts/cell_origin.py (runs/signoff_release_1_0_1.rst); runs/eco1.rst; runs/eco2.rst |
| read-back of the hand-off views | within 8 ps of the block at SS and FF | 2.4 ps | 2.6 ps | 2.8 ps | 2.8 ps | `make readback-REV` |

The SRAM model is typical-only, so figures that include the macros (IR drop, total power, the SRAM read path)
are estimates.

## Sign-off

Sign-off is the machine's `signoff` command, configured in signoff/tbs_base.toml, signoff/tbs_final.toml,
signoff/tbs_final_eco1.toml and signoff/tbs_final_eco2.toml with the specification's locked limits. `make
signoff` rebuilds the base and the final (with its spare cells) to GDS, builds the final with ECO 1 on the
final's routed database and the final with ECO 2 in metal alone on ECO 1's, writes the hand-off views of all
four, compares the pins, macros and upper straps of the base with the final and with both ECO levels, runs the
command on all four at once, runs the project's own checks (scan shift through every chain, a four-state start,
SLVT share, gated share, idle power ratio, clock skew, floorplan and pins, and the reset assertion), reads the
views back with a one-instance top, writes ECO 2's mask list, and writes each level's results beside its views
(build/REV/handoff/signoff_summary.txt). The own checks stand in only where the command has no check of its
own. The command's timer does not follow the reset synchronizers' clear arcs, so its reset bounds end at the
synchronizers; the own reset check (`make check-reset-REV`) times each assertion through them to every flop,
clock-gate enable and gated output at SS, TT and FF, and a `tool:` row in tb/pending records the gap. Misses stand in tb/pending, and the recorded figures in runs/signoff.csv. The final's configuration keeps
its database before the spare stage (ports, placement, pins, pin order, outline, and the clock tree but for the
spare flops), with exactly the 689 spare cells added. The ECO levels add a frozen table against the level
below them (ECO 2 keeps the base layers as well, with an empty except list) and goals on the cells moved,
removed, added and resized, the nets rerouted, and setup and hold.

The last release run, of 1.2, is below.

| level | `make signoff SIGNOFF_FLAGS=--record` at 2f7369b, clean checkout | result |
|---|---|---|
| final with ECO 2 | sign-off command, own checks, read-back, pin comparison with the base, mask list against ECO 1 | SIGNOFF FAIL: 26 passed (frozen with base layers kept, goals 11 of 11), size, equiv and gatesim could not run for want of build/final_eco2/synth/synth.v; own checks 7 of 7; read-back 2,358 ports within 2.76 ps; no pin difference; M2 to M7 and V1 to V6 alone |
| final with ECO 1 | the same but the mask list | SIGNOFF PASS, 29 checks (frozen, goals 10 of 10); own checks 7 of 7; read-back within 2.76 ps; no pin difference |
| final | the same | SIGNOFF PASS, 29 checks (frozen against its database before the spare stage, exactly 689 cells added); own checks 7 of 7; read-back within 2.62 ps; no pin difference |
| base | the same | SIGNOFF PASS, 28 checks; own checks 7 of 7; read-back within 2.40 ps |

The run and the wall time of each part are in runs/signoff_release_1_2.rst, the spare cells in runs/spares.rst
and ECO 2's trials in runs/eco2.rst. Release 1.1's run is in runs/signoff_release_1_1.rst.

Recorded figures (runs/signoff.csv, written by the release run of 1.2):

| figure | base | final | final with ECO 1 | final with ECO 2 |
|---|---|---|---|---|
| setup slack over every mode and corner | +46.0 ps | +45.2 ps | +44.4 ps | +43.6 ps |
| hold slack over every mode and corner | +6.06 ps | +6.04 ps | +6.10 ps | +6.10 ps |
| power in the workload, SRAMs at 5 mW each (estimate) | 174.1 mW | 176.9 mW | 177.0 mW | 177.0 mW |
| cell area | 12,963 um2 | 14,530 um2 | 14,585 um2 | 14,585 um2 |
| cells at synthesis, as sign-off counts them | 46,034 | 52,582 | 52,875 | not recorded |

## Known deviations and open items

Deviations from the requirements' estimates:

- The base starts placement at 42.15% rather than near 43%, because the final is 14% larger than the base, not
  8% (52,582 against 46,034 cells in the synthesis summaries of the release run). The final's 2,304 mask flops
  per queue slice set (18 entries, 8 slices, 16 bits), its mask path and the read-modify-write merge make the
  difference, and one outline serves both.
- Throughput at queue depths 8 and 32 is shown in RTL simulation (`make depths`); the layouts are built at the
  frozen depth of 18.

Open items:

- The final with ECO 1 holds 3,279 hold cells, the final's 3,271 and 8 from the ECO's repair, and its bank
  local skew is 25.4 ps (release run of 1.2), so it shares the final's two open items below.
- The ECO 1 level's bench never takes FILL_STALL_COUNT past 5,138, so a stuck-at-0 in its bits 13 to 31 or in
  their held and copied bits would survive; other weaknesses of the bench are listed in runs/eco1.rst. The ECO
  2 level's bench takes it to 20,707 in the sign-off runs and to 1,064,547 in a longer run, so bits 21 to 31
  stay unset there, and bits 15 to 20 are reached outside the sign-off runs only (runs/eco2.rst).
- Release 1.2 is not signed off: in its release run ECO 2's size, equiv and gatesim could not run, since
  `make signoff` did not build the netlist that they read (mended in 18cf3ce). One run of `make signoff
  SIGNOFF_FLAGS=--record` at one commit is still needed, now with the reset mends.
- ECO 2 keeps the final with ECO 1's hold cells (3,279 on the spare database) and its bank local skew (25.2
  ps), so it shares the open items below.
- The reset-rule mends and the reset assertion's timing (runs/reset_rules.rst) came after the release run of
  1.2 and are laid out in trials only, so no level with them is signed off yet. The bench's new checks have
  weaknesses: the check of `ahb_hreadyout` in a fabric reset skips a reset during which the bench's
  interconnect is itself in reset with a transfer in flight, the IDLE cases try one phase of the fall and of
  the rise, `rd_rsp_data` is sampled once a cycle, and the functional release is bounded to the third or
  fourth edge rather than held to the third.
- The mask list counts V0 as a via layer, since the technology LEF makes it a cut layer, although it occurs
  only inside cells, so a change on V0 and M1 alone would pass; the spare checks know spare cells by name.
- Hold cells: 3,271 in the final and 4,132 in the base, against a goal of under 3,000 and of fewer than release
  1.0's 3,159 and 4,957. The base meets the second. The final's tree stage added 2,965 hold cells where a trial
  of the same scripts, differing only in the last digits of the clock periods, added 2,471 and ended at 2,718 in
  all (runs/reference_registers.rst), so the count moves by some hundreds with the clock tree. Most pad the
  fill ports, whose minimum input delay of 0 at the mean clock arrival leaves about 25 to 30 ps to make up at
  the fast corner, and in the base the SRAM inputs, which it writes straight from its registers.
- Bank local skew is 25.5 ps on the final and 30.0 ps on the base (final stage report of the release run), over
  the 15 ps goal of the plan. Hold repair covers it.
- The SRAM has a typical view only, so power, IR drop and the SRAM paths are estimates.
- The hand-off timing views leave out the reset bounds, the crossings' exceptions and scan shift. A top applies
  the resets' bounds itself, as doc/integration.rst says.
- Two mutants survive: the half-1 SRAM clock gate's enable stuck at 1, which changes only
  clock power, and a reset-synchronizer mutant that drops the test-mode gating of the synchronized term, which
  cannot be seen at the ports (runs/mutants_coverage.rst).
- Nothing checks in CI that each queue gate's flops stay in one stretch of the channel, or that synthesis
  keeps the 594 queue gates; the layout record measures both (design review T1 and T4).
- The clock tree's leaves are aimed at the builder's default slew. A 55 ps aim saved about 180 um2 a revision
  in trials but costs 21 ps of skew and was not taken (runs/cell_origin.rst).
- The Murphi model's case 4 one-cycle STATUS bit cannot be seen through the snapshot copies.

## Building

The project needs the machine's `signoff` command, Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus
the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make sim-base`, `make sim-final` | the testbench on the RTL, every run of tb/runs.txt |
| `make depths` | the workload, hand-over, run-ahead and returns runs with the RTL built at queue depths 8 and 32, both revisions, in seconds |
| `make synth-base`, `make synth-final` | synthesis |
| `make place-REV`, `make final-REV` | layout through placement, or through routing, the ECO, final views and GDS (the final revision first) |
| `make own-checks-REV` | the project's own sign-off scripts (REV is base, final, final_eco1 or final_eco2) |
| `make check-reset-REV` | the reset assertion from `rst_core_n` and `rst_fabric_n` through the synchronizers' clear arcs to every flop, clock-gate enable and gated output, at SS, TT and FF (self-test `make check-reset-selftest`) |
| `make lint-REV` | Verilator lint of the whole top (the ECO levels on their patched copies) |
| `make bench-faults` | the capture-mode reset check of the bench on patched copies of the RTL, each of which must fail it (run by hand, runs/mutants_coverage.rst) |
| `make handoff-REV` | hand-off views in build/REV/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make pin-compare` | pins, macros and M8/M9 straps of the two routed revisions, item by item |
| `make spares-final`, `make images-spares` | the final's spare stage on its routed repair (the final stage then starts from it); pictures of the spare clusters and of the region that ECO 2 changed |
| `make eco1-src`, `make sim-final_eco1` | the ECO 1 patches (eco/eco1/) applied to copies of the RTL, model, bench and run list under build/final_eco1/src, and the 21 runs of the patched list |
| `make final-final_eco1` | the final with ECO 1: the final rebuilt as released, then the ECO stage on its routed database and the released ECO repair and final stages (doc/plan.rst, section ECO 1) |
| `make pin-compare-eco1`, `make images-eco1`, `make eco1-endpoints-REV` | the base against the final with ECO 1; a picture of the control region with the added cells highlighted; the flow's slacks into the snapshot, copy and new registers |
| `make eco2-src`, `make sim-final_eco2` | the ECO 1 and then the ECO 2 patches (eco/eco2/) applied to copies under build/final_eco2/src, and the runs of the patched list |
| `make eco2` | the final with ECO 2 in metal alone on the final with ECO 1 (doc/plan.rst, section Spare cells and ECO 2), its views, and its mask list against the final with ECO 1 (`make mask-list`, self-test `make mask-list-selftest`) |
| `make pin-compare-eco2` | the base against the final with ECO 2 |
| `make readback-REV` | the views read back by a one-instance top at SS and FF, port slacks against the block's own |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on the base, the final and the finals with ECO 1 and ECO 2, the own checks, the read-back and the mask list (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make model` | the Murphi models of the ownership protocol (outside CI; needs rumur) |
| `make ci` | what CI runs |

The test command, which CI calls through `.ci/run`, is:

    make ci

.ci/run first checks that the tools are installed (`make check-tools` for the team's own). `make ci` then
runs its steps in fourteen lanes side by side: for each of the final, the base and the finals with ECO 1 and
ECO 2 (on the patched copies, once the patch step has applied the patches to the released sources), the
sign-off command's bench with the lock check, its coverage, and its mutants, each a run of its own; both
revisions through placement with the stage checks, the floorplan and flow self-tests, the pin comparison of
the placed revisions with its self-test, the equivalence of the placed final with the RTL and the final's early
sign-off; and the bench runs at queue depths 8 and 32 with the base's early sign-off, which waits for the
base's placement, then the synthesis of each ECO level's patched copies and that level's early sign-off on its
netlist.

A clean clone of 31f1ea0 with an empty HOME passed `.ci/run` (31 passed, 0 failed) in 1,497 s at niceness 10,
beside two whole sign-off runs of the trial layouts; the ECO 2 level's mutants bound it (runs/ci_time.rst).
Before, a clean clone of a600512 passed with eleven lanes in 1,320 s. Until 96d897b the bench, coverage and
mutants were one run a level, and its landing passed CI in 2,951 s, over the 45-minute goal: one run builds its
three Verilator models one after the other, about 15 minutes of C++ each. The lanes were first seen to race: a
self-test in a lane of its own rebuilt the final's synthesis while the layout lane did, and failed (9909ae8
moved it into the layout lane).

## Documents

- doc/plan.rst: the specification, with the pipelines, the ownership protocol, resets, clocking, test,
  floorplan, the derivation of sizes and margins, and the RTL freeze.
- doc/interface.rst: ports and registers, precise enough to verify from.
- doc/integration.rst: integration notes for the level above, with the hand-off views and their limits.
- doc/design_review.rst: the review findings and the runs that cover them.
- murphi/README.rst: what the protocol models check and found.
- runs/: the table of runs and their records.
