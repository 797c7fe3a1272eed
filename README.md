# Intrados-TBS

Intrados-TBS is a double-buffered activation tile buffer that sits beside a tensor core of a training
accelerator. A DMA engine fills one half of the buffer over a 1024-bit fill stream while the tensor array reads
the other half, by row or by word column, and the core sequencer passes the halves back and forth with tokens.
Each half holds 256 rows of 1024 bits in eight 256x128 single-port SRAMs with a diagonal skew, so a row write
and a word-column read each touch every bank once. A 32-bit AHB-Lite slave on its own clock gives status,
counters and error bits. The block is built in ASAP7 at 1.1 GHz, flat, in two revisions with the same ports,
outline, macro placement and pins: `base`, and `final`, which adds byte-masked fills done as
read-modify-write.

![Placed final revision](doc/images/layout_place_final.png)

The picture shows the placed final revision: eight bank columns of two SRAMs each (half 0 above half 1), the
bank logic and queue slices in the channels beside them, and the control and crossbars in the sparse middle
region. Pictures of the routed revisions are in doc/images. All come from the layouts of the release run of
1.0.1 (`make images-REV images-route-REV` on that run's build).

**Status:** Both revisions are signed off (SIGNOFF PASS) by one `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 5e03347, the release run of 1.0.1 (runs/signoff_release_1_0_1.rst). The run passed all
eight of its parts and exited 0 after 7,887 s: both sign-off runs, the own checks of both revisions, the read-
back of both revisions' hand-off views (within 2.6 ps of the block) and both summaries, after the pin
comparison had found no difference. Release 1.0 (commit 4049892, runs/signoff_release.rst) is the earlier
release. Release 1.0.1 counts the port budgets from the reference registers that sign-off itself picks at each
corner, which took the final's setup slack from 7.2 to 44.1 ps, and buffers every input at its pin, which
brought the base's read-back within its tolerance. The RTL was frozen at 1020017 with one later change, the
split of the queue's slice clock gates (f01c33f); queue depth 18, 40 scan chains, outline 302.832 x 189.270 um.
Later commits change only documents, run records, the sign-off record that this run wrote and the project's own
rows of tb/pending. Open: the hold-cell goal and the plan's bank skew goal (see the open items).

## Targets and results

Every figure in this table comes from that release run at 5e03347, unless the last column names another run.

| target | limit | base | final | measured by |
|---|---|---|---|---|
| fill and read rate, sustained workload | at least 140.8 GB/s | 140.8 | 140.8 | sign-off bench |
| read latency, uncontended | at most 6 cycles | 5 | 5 | sign-off bench |
| fill and read rate and read latency, RTL at queue depths 8 and 32 | as above | 140.8, 5 cycles | 140.8, 5 cycles | `make depths` (runs/queue_depths.rst) |
| setup, every mode and corner (SS 0.63 V 100 C binds) | no negative slack (goal 20 ps) | +46.0 ps | +44.1 ps | sign-off slack |
| hold, every mode and corner | no negative slack (goal 5 ps) | +6.1 ps | +6.1 ps | sign-off slack |
| clk_core skew over every flop and SRAM clock pin | at most 80 ps | 40.1 SS, 31.3 TT, 29.5 FF ps | 37.7 SS, 28.7 TT, 25.1 FF ps | own check |
| SLVT share of cells | at most 35% | 2.03% | 1.15% | own check |
| gated flops | at least 90% | 99.46% | 99.51% | own check |
| idle over workload standard-cell power | at most 15% | 2.66% SS, 1.69% TT | 2.61% SS, 1.68% TT | own check |
| static IR drop | at most 3% per rail | met | met | sign-off ir |
| outline | 1.6:1, fill north, read south, tokens and AHB west | 302.832 x 189.270 um | same | floorplan check |
| utilization at the start of placement | final 47%, base near 43% | 42.15% | 47.48% | floorplan stage |
| pins, macros and M8/M9 straps | equal in both revisions | equal | equal | `make pin-compare` on the routed DEFs |
| routing and DRC | no violation | 0 router violations, sign-off drc passes | 0 router violations, sign-off drc passes | flow; sign-off |
| cells at synthesis | final nearest 52,000 | 46,034 | 52,582 | synthesis summary |
| hold cells | goal under 3,000, and fewer than release 1.0 (4,957 base, 3,159 final) | 4,132 (under 3,000 missed) | 3,271 (both missed) | scripts/cell_origin.py (runs/signoff_release_1_0_1.rst) |
| read-back of the hand-off views | within 8 ps of the block at SS and FF | 2.4 ps | 2.6 ps | `make readback-REV` |

The SRAM model is typical-only, so figures that include the macros (IR drop, total power, the SRAM read path)
are estimates.

## Sign-off

Sign-off is the machine's `signoff` command, configured in signoff/tbs_base.toml and signoff/tbs_final.toml
with the specification's locked limits. `make signoff` rebuilds both revisions to GDS with their hand-off
views, compares their pins, macros and upper straps, runs the command on both at once, runs the project's own
checks (scan shift through every chain, a four-state start, SLVT share, gated share, idle power ratio, clock
skew, floorplan and pins), reads the views back with a one-instance top, and writes each revision's results
beside its views (build/REV/handoff/signoff_summary.txt). The own checks stand in only where the command has
no check of its own. Misses stand in tb/pending, and the recorded figures in runs/signoff.csv.

| revision | `make signoff SIGNOFF_FLAGS=--record` at 5e03347, clean checkout | result |
|---|---|---|
| final | sign-off command, own checks, read-back, pin comparison | SIGNOFF PASS, 28 checks passed; own checks 7 of 7; read-back passed at SS and FF (2,357 ports within 2.6 ps) |
| base | the same | SIGNOFF PASS, 28 checks passed; own checks 7 of 7; read-back passed at SS and FF (2,229 ports within 2.4 ps) |

The run, the wall time of each part and the worst path of each mode and corner are in
runs/signoff_release_1_0_1.rst. Since release 1.0 (4049892), the port budgets count from sign-off's own
reference registers (runs/reference_registers.rst), every input has a buffer at its pin
(runs/handoff_readback.rst), and both configurations allow the constraint audit three times the default time
(runs/signoff_timeouts.rst).

Recorded figures (runs/signoff.csv):

| figure | base | final |
|---|---|---|
| setup slack over every mode and corner | +46.0 ps | +44.1 ps |
| hold slack over every mode and corner | +6.1 ps | +6.1 ps |
| power in the workload, SRAMs at 5 mW each (estimate) | 174.1 mW | 176.9 mW |
| cell area | 12,963 um2 | 14,466 um2 |
| cells at synthesis, as sign-off counts them | 46,034 | 52,582 |

## Known deviations and open items

Deviations from the requirements' estimates:

- The base starts placement at 42.15% rather than near 43%, because the final is 14% larger than the base, not
  8% (52,582 against 46,034 cells in the synthesis summaries of the release run). The final's 2,304 mask flops
  per queue slice set (18 entries, 8 slices, 16 bits), its mask path and the read-modify-write merge make the
  difference, and one outline serves both.
- Throughput at queue depths 8 and 32 is shown in RTL simulation (`make depths`); the layouts are built at the
  frozen depth of 18.

Open items:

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
| `make own-checks-REV` | the project's own sign-off scripts |
| `make bench-faults` | the capture-mode reset check of the bench on patched copies of the RTL, each of which must fail it (run by hand, runs/mutants_coverage.rst) |
| `make handoff-REV` | hand-off views in build/REV/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make pin-compare` | pins, macros and M8/M9 straps of the two routed revisions, item by item |
| `make readback-REV` | the views read back by a one-instance top at SS and FF, port slacks against the block's own |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on both revisions, the own checks and the read-back (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make model` | the Murphi models of the ownership protocol (outside CI; needs rumur) |
| `make ci` | what CI runs |

The test command, which CI calls through `.ci/run`, is:

    make ci

.ci/run first checks that the tools are installed (`make check-tools` for the team's own). `make ci` then
runs its steps in four lanes side by side within 15 cores: the lock check with the final's bench, mutants and
coverage; the same for the base; both revisions through placement with the stage checks, the floorplan and
flow self-tests, the pin comparison of the placed revisions with its self-test, the equivalence of the placed
final with the RTL and the final's early sign-off; and the bench runs at queue depths 8 and 32 with the base's
early sign-off, which waits for the base's placement. A clean clone of 5e03347, the release commit, with an empty HOME
passed `.ci/run` (15 passed, 0 failed) in 1,992 s, run at the lowest priority beside the release run's `make
signoff`, and a clean clone of b06183e alone, with nothing else running, in 1,786 s. The two bench lanes bound
it: the sign-off command's Verilator build of the bench took 17.5 minutes to verilate, on one thread, and 9
minutes to compile at three jobs, while every other lane had ended after about 11 minutes. CI therefore stays
near 30 minutes, not 20; more jobs would shorten only the compile. The lanes were first seen to race: a self-test in a lane of its own rebuilt the final's
synthesis while the layout lane did, and failed (9909ae8 moved it into the layout lane).

## Documents

- doc/plan.rst: the specification, with the pipelines, the ownership protocol, resets, clocking, test,
  floorplan, the derivation of sizes and margins, and the RTL freeze.
- doc/interface.rst: ports and registers, precise enough to verify from.
- doc/integration.rst: integration notes for the level above, with the hand-off views and their limits.
- doc/design_review.rst: the review findings and the runs that cover them.
- murphi/README.rst: what the protocol models check and found.
- runs/: the table of runs and their records.
