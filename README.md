# Intrados-TBS

Intrados-TBS is a double-buffered activation tile buffer that sits beside a tensor core of a training
accelerator. A DMA engine fills one half of the buffer over a 1024-bit fill stream while the tensor array reads
the other half, by row or by word column, and the core sequencer passes the halves back and forth with tokens.
Each half holds 256 rows of 1024 bits in eight 256x128 single-port SRAMs with a diagonal skew, so a row write
and a word-column read each touch every bank once. A 32-bit AHB-Lite slave on its own clock gives status,
counters and error bits. The block is built in ASAP7 at 1.1 GHz, flat, in two revisions with the same ports,
outline, macro placement and pins: `base`, and `final`, which adds byte-masked fills done as
read-modify-write. Release 1.1's final drop is the final with ECO 1, which adds a fill stall counter (FILL_STALL_COUNT
at 0x020, ID 0x5442_5302) as a functional ECO on the final's routed database. Release 1.2 puts spare cells into the final's layout and
adds ECO 2 (writes to read-only registers refused and recorded in
ERROR[2], ID 0x5442_5303) as a metal-only change on the final with ECO 1.

![Placed final revision](doc/images/layout_place_final.png)

The picture shows the placed final revision: eight bank columns of two SRAMs each (half 0 above half 1), the
bank logic and queue slices in the channels beside them, and the control and crossbars in the sparse middle
region. Pictures of the routed revisions are in doc/images. All come from the layouts of the release run of
1.0.1 (`make images-REV images-route-REV` on that run's build).

**Status:** Release 1.2 is signed off at commit 62e4eba; the commits after it change documents, records, the
figures in tb/pending's rows and a makefile comment only. Its final drop's hand-off is the final with ECO 2.

Release 1.2's third release run ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_REVISIONS="final
final_eco1 final_eco2" SIGNOFF_JOBS=3` from a clean checkout of 62e4eba with an empty build folder
(runs/signoff_release_1_2.rst). It laid out all four levels and gave SIGNOFF PASS for tbs_final (29 checks;
exactly 689 spare cells added, none moved or removed) and tbs_final_eco1 (29 checks; frozen 5 of 5, goals 10 of
10: 398 cells added, 723 nets rerouted, setup 28.7 ps, hold 6.12 ps) and tbs_final_eco2 (29 checks; goals 11 of 11: no cell added, removed, moved or resized, 166 nets rerouted), with own checks 8 of 8, read-backs, pin comparisons and ECO 2's mask list
passing on every level. The base was left out of that command, since four sign-off runs side by side ran out
of the machine's memory in the second release run; the third run's base DEF, netlist and GDS (dates aside)
equal those of the second release run at 9b54469, which gave the base SIGNOFF PASS (28 checks) with own checks
8 of 8 and its read-back passing, and the commits between change only the flow, in stages that left the base
as it was. Release 1.1 (96d897b) stays in runs/signoff_release_1_1.rst.

The release runs before it: the first, at 2f7369b, passed the base, the final and ECO 1 but could not run
three checks on ECO 2; the reset-rule mends (runs/reset_rules.rst) followed, and the second, at 9b54469, passed
the base only, its final and ECO 2 failing on a missing port buffer, a short spare count and a spare's slew,
and ECO 1 on a released cell that its repair had shifted. The flow mends those, and the third run is the first
with them. The RTL was frozen at 1020017, with the split of the queue's slice clock gates (f01c33f) and the two
reset mends (95a0b31) after it; ECO 1 and ECO 2 are patches to copies of it (eco/eco1/, eco/eco2/). Queue depth
18, 40 scan chains, outline 302.832 x 189.270 um. Open: the hold-cell goal and the plan's bank skew goal (see the open
items).

## Targets and results

Every figure of the final and the finals with ECO 1 and ECO 2 comes from the third release run of 1.2 at
62e4eba, and every figure of the base from the second at 9b54469, whose base layout the third run rebuilt
unchanged, unless its row names another run.

| target | limit | base | final | final with ECO 1 | final with ECO 2 | measured by |
|---|---|---|---|---|---|---|
| fill and read rate, sustained workload | at least 140.8 GB/s | 140.8 | 140.8 | 140.8 | 140.8 | sign-off bench |
| read latency, uncontended | at most 6 cycles | 5 | 5 | 5 | 5 | sign-off bench |
| fill and read rate and read latency, RTL at queue depths 8 and 32 | as above | 140.8, 5 cycles | 140.8, 5 cycles | not run | not run | `make depths` (runs/queue_depths.rst) |
| setup, every mode and corner (SS 0.63 V 100 C binds) | no negative slack (goal 20 ps) | +45.5 ps | +27.7 ps | +28.7 ps | +29.0 ps | sign-off slack |
| hold, every mode and corner | no negative slack (goal 5 ps) | +5.93 ps | +5.45 ps | +6.12 ps | +6.12 ps | sign-off slack |
| clk_core skew over every flop and SRAM clock pin | at most 80 ps | 48.7 SS, 40.5 TT, 34.8 FF ps | 46.0 SS, 37.2 TT, 33.3 FF ps | 46.1 SS, 37.3 TT, 33.4 FF ps | 46.2 SS, 37.3 TT, 33.4 FF ps | own check |
| SLVT share of cells | at most 35% | 0.91% | 1.17% | 1.20% | 1.20% | own check |
| gated flops | at least 90% | 99.46% | 99.51% | 99.50% | 99.50% | own check |
| idle over workload standard-cell power | at most 15% | 2.59% SS, 1.77% TT | 2.55% SS, 1.55% TT | 2.59% SS, 1.58% TT | 2.59% SS, 1.59% TT | own check |
| static IR drop | at most 3% per rail | 2.01% | 2.26% | 2.26% | 2.26% | sign-off ir |
| outline | 1.6:1, fill north, read south, tokens and AHB west | 302.832 x 189.270 um | same | same | same | floorplan check |
| utilization at the start of placement | final 47%, base near 43% | 42.15% | 47.48% | the final's | the final's | floorplan stage |
| pins, macros and M8/M9 straps | equal in every revision | equal | equal | equal | equal | `make pin-compare`, `make pin-compare-eco1`, `make pin-compare-eco2` on the routed DEFs |
| routing and DRC | no violation | 0 router violations, sign-off routing and drc pass | same | same | same | flow; sign-off |
| cells at synthesis | final nearest 52,000 | 45,935 | 52,566 | 52,835 | 52,853 | synthesis summary |
| ECO 1: released cells moved, removed, resized | none | | | 0, 0, 0; frozen passed | | sign-off frozen and goals |
| ECO 1: cells added, nets rerouted | at most 700, at most 2,000 | | | 398 and 723; goals passed | | sign-off frozen and goals |
| ECO 2: cells added, removed, moved, resized | none (metal only) | | | | 0, 0, 0, 0 (goals 11 of 11); frozen passed with base layers kept | sign-off frozen and goals |
| ECO 2: nets rerouted; masks | at most 300; metal and via only | | | | 166; M2 to M7 and V1 to V6 | sign-off goals; `make mask-list` |
| hold cells | goal under 3,000, and fewer than release 1.0 (4,957 base, 3,159 final) | 4,628 (under 3,000 missed) | 3,035 (under 3,000 missed) | 3,050 (under 3,000 missed) | 3,050 (under 3,000 missed) | hold cells by name in the final DEFs (runs/signoff_release_1_2.rst) |
| read-back of the hand-off views | within 8 ps of the block at SS and FF | 2.6 ps | 2.7 ps | 3.0 ps | 3.0 ps | `make readback-REV` |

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

The third release run of 1.2 is below.

| level | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_REVISIONS="final final_eco1 final_eco2" SIGNOFF_JOBS=3` at 62e4eba, clean checkout | result |
|---|---|---|
| final with ECO 2 | sign-off command, own checks, read-back, pin comparison with the base, mask list against ECO 1 | SIGNOFF PASS, (29 checks; goals 11 of 11: no cell added, removed, moved or resized, 166 nets rerouted); own checks 8 of 8; read-back 2,358 ports within 2.96 ps; no pin difference; M2 to M7 and V1 to V6 alone |
| final with ECO 1 | the same but the mask list | SIGNOFF PASS, 29 checks (frozen 5 of 5, goals 10 of 10); own checks 8 of 8; read-back within 2.96 ps; no pin difference |
| final | the same | SIGNOFF PASS, 29 checks (frozen 7 of 7 against its database before the spare stage, exactly 689 cells added); own checks 8 of 8; read-back within 2.74 ps; no pin difference |
| base | laid out only; its DEF, netlist and GDS (dates aside) equal the second release run's at 9b54469 | SIGNOFF PASS in the second release run, 28 checks; own checks 8 of 8; read-back within 2.56 ps |

The run and the wall time of each part are in runs/signoff_release_1_2.rst, the spare cells in runs/spares.rst
and ECO 2's trials in runs/eco2.rst. Release 1.1's run is in runs/signoff_release_1_1.rst.

Recorded figures (runs/signoff.csv: the final's and ECO 1's rows and ECO 2's written by the third release run of 1.2; the
base's from its second release run's report, since its row in the file stays the first run's):

| figure | base | final | final with ECO 1 | final with ECO 2 |
|---|---|---|---|---|
| setup slack over every mode and corner | +45.5 ps | +27.7 ps | +28.7 ps | +29.0 ps |
| hold slack over every mode and corner | +5.93 ps | +5.45 ps | +6.12 ps | +6.12 ps |
| power in the workload, SRAMs at 5 mW each (estimate) | 174.5 mW | 177.0 mW | 177.1 mW | 177.1 mW |
| cell area | 13,028 um2 | 14,640 um2 | 14,699 um2 | 14,699 um2 |
| cells at synthesis, as sign-off counts them | 45,935 | 52,566 | 52,835 | 52,853 |

## Known deviations and open items

Deviations from the requirements' estimates:

- The base starts placement at 42.15% rather than near 43%, because the final is 14% larger than the base, not
  8% (52,566 against 45,935 cells in the synthesis summaries of the third release run of 1.2). The final's 2,304 mask flops
  per queue slice set (18 entries, 8 slices, 16 bits), its mask path and the read-modify-write merge make the
  difference, and one outline serves both.
- Throughput at queue depths 8 and 32 is shown in RTL simulation (`make depths`); the layouts are built at the
  frozen depth of 18.

Open items:

- The final with ECO 1 holds 3,050 hold cells, the final's 3,035 and 15 from the ECO's repair, and its bank
  local skew is 38.9 ps (third release run of 1.2), so it shares the final's two open items below.
- The ECO 1 level's bench never takes FILL_STALL_COUNT past 5,138, so a stuck-at-0 in its bits 13 to 31 or in
  their held and copied bits would survive; other weaknesses of the bench are listed in runs/eco1.rst. The ECO
  2 level's bench takes it to 20,707 in the sign-off runs and to 1,064,547 in a longer run, so bits 21 to 31
  stay unset there, and bits 15 to 20 are reached outside the sign-off runs only (runs/eco2.rst).
- ECO 2 keeps the final with ECO 1's hold cells (3,050) and its bank local skew (38.9 ps), so it shares the
  open items below.
- The reset-rule mends' bench checks have weaknesses: the check of `ahb_hreadyout` in a fabric reset skips a
  reset during which the bench's interconnect is itself in reset with a transfer in flight, the IDLE cases try
  one phase of the fall and of the rise, `rd_rsp_data` is sampled once a cycle, and the functional release is
  bounded to the third or fourth edge rather than held to the third.
- The mask list counts V0 as a via layer, since the technology LEF makes it a cut layer, although it occurs
  only inside cells, so a change on V0 and M1 alone would pass; the spare checks know spare cells by name.
- Hold cells: 3,035 in the final and 4,628 in the base (third and second release runs of 1.2), against a goal
  of under 3,000 and of fewer than release 1.0's 3,159 and 4,957. Both meet the second. The count moves by
  some hundreds with the clock tree between builds of the same scripts (runs/reference_registers.rst). Most
  pad the fill ports, whose minimum input delay of 0 at the mean clock arrival leaves about 25 to 30 ps to
  make up at the fast corner, and in the base the SRAM inputs, which it writes straight from its registers.
- Bank local skew is 38.8 ps on the final and 18.2 ps on the base (final stage reports of the same runs), over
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
