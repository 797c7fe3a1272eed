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
region. Pictures of the routed revisions are in doc/images.

**Status:** the base revision is signed off (SIGNOFF PASS). The final revision is not signed off yet: on one
layout it passed every check, but across two sign-off runs, as listed under Sign-off. The RTL is frozen (queue
depth 18, 40 scan chains, outline 302.832 x 189.270 um), and both revisions are routed to GDS in that outline. The figures below come from the layouts built at
commit 7c1467a. The sign-off runs and what is still open are listed under Sign-off.

## Targets and results

| target | limit | base | final | measured by |
|---|---|---|---|---|
| fill and read rate, sustained workload | at least 140.8 GB/s | 140.8 | 140.8 | sign-off bench |
| read latency, uncontended | at most 6 cycles | 5 | 5 | sign-off bench |
| fill and read rate and read latency, RTL at queue depths 8 and 32 | as above | 140.8, 5 cycles | 140.8, 5 cycles | `make depths` (runs/queue_depths.rst) |
| setup, every mode and corner (SS 0.63 V 100 C binds) | no negative slack | +9.7 ps | +40.9 ps | sign-off slack |
| hold, every mode and corner | no negative slack | +1.9 ps | +2.5 ps | sign-off slack |
| clk_core skew over every flop and SRAM clock pin | at most 80 ps | 52.6 SS, 33.1 TT, 26.5 FF ps | 46.0 SS, 33.3 TT, 32.7 FF ps | own check |
| SLVT share of cells | at most 35% | 1.55% | 2.47% | own check |
| gated flops | at least 90% | 99.46% | 99.51% | own check |
| idle over workload standard-cell power | at most 15% | 2.74% SS, 1.82% TT | 2.65% SS, 1.53% TT | own check |
| static IR drop | at most 3% per rail | met | met | sign-off ir |
| outline | 1.6:1, fill north, read south, tokens and AHB west | 302.832 x 189.270 um | same | floorplan check |
| utilization at the start of placement | final 47%, base near 43% | 41.76% | 47.09% | floorplan stage |
| pins and macros | equal in both revisions | equal | equal | floorplan check |
| routing and DRC | no violation | 0 router violations, sign-off drc passes | 0 router violations, sign-off drc passes | flow; sign-off |
| cells at synthesis | final nearest 52,000 | 44,289 | 51,026 | runs/synthesis_depth.rst |

The own checks ran on both routed layouts (runs/own_checks.rst). The SRAM model is typical-only, so figures
that include the macros (IR drop, total power, the SRAM read path) are estimates. The layouts hold 7,312
(final) and 7,493 (base) hold cells, most on scan links between clock gates (runs/hold_repair.rst).

## Sign-off

Sign-off is the machine's `signoff` command, configured in signoff/tbs_base.toml and signoff/tbs_final.toml
with the specification's locked limits. `make signoff` rebuilds both revisions to GDS with their hand-off
views, runs the command on each in turn, and runs the project's own checks (scan shift through every chain, a
four-state start, SLVT share, gated share, idle power ratio, clock skew, floorplan and pins). Misses stand in
signoff/pending, and the recorded figures in runs/signoff.csv.

| revision | whole run on the layouts of 7c1467a | result |
|---|---|---|
| base | `signoff run signoff/tbs_base.toml --record -j 8`, at cedf8bf | SIGNOFF PASS, 28 checks passed (81 minutes) |
| final | `signoff run signoff/tbs_final.toml --record -j 8`, with the bench of 13 runs | 27 passed, design failed: the bench had 13 runs, one over the limit of 12 |

The final's miss was in the bench, not in the layout. The capture-mode reset check, which had been the
thirteenth run, now runs inside the twelfth (`+test=resets +next=testmode`), and `signoff run --only
lock,design` passes with it. On the same layout, `signoff run signoff/tbs_final.toml --only
lock,design,bench,coverage,mutants,gatesim --record` then passed all six checks with the 12-run bench. A
whole run of the final at the current commit, which alone can print SIGNOFF PASS, has not been made and is
the first open item (about 70 minutes). The final's layout before the hold repair change passed every check
in one whole run, failing only on its own pending row (runs/signoff_freeze.rst).

Recorded figures (runs/signoff.csv):

| figure | base | final |
|---|---|---|
| setup slack over every mode and corner | 9.7 ps | 40.9 ps |
| hold slack over every mode and corner | 1.9 ps | 2.5 ps |
| power in the workload, SRAMs at 5 mW each (estimate) | 173.5 mW | 176.8 mW |
| cell area | 13,053 um2 | 14,672 um2 |
| cells at synthesis, as sign-off counts them | 45,571 | 52,198 |

What else stays open:

- Bank local skew is 25.7 ps on the final and 30.0 ps on the base, over the 15 ps goal of the plan. Hold
  repair covers it.
- The SRAM has a typical view only, so power, IR drop and the SRAM paths are estimates.
- The hand-off timing views leave out the reset bounds, the crossings' exceptions and scan shift. A top
  applies the resets' bounds itself, as doc/integration.rst says. Read back by a one-instance top, every
  compared port came within 8 ps of the block's own slack at SS and FF (runs/handoff_readback.rst).
- A mutant of the reset synchronizer that drops the test-mode gating of the synchronized term cannot be seen at
  the ports (runs/mutants_coverage.rst).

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
| `make handoff-REV` | hand-off views in build/REV/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make readback-REV` | the views read back by a one-instance top at SS and FF, port slacks against the block's own |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command on both revisions and the own checks |
| `make model` | the Murphi models of the ownership protocol (outside CI; needs rumur) |
| `make ci` | what CI runs |

The test command, which CI calls through `.ci/run`, is:

    make ci

.ci/run first checks that the tools are installed (`make check-tools` for the team's own). `make ci` then
runs the lock check, the bench, mutants and coverage of both revisions, the bench runs at queue depths 8 and
32, both revisions through placement with the stage checks, the floorplan checks and their self-tests, the
equivalence of the placed final with the RTL, and early sign-off on both placed designs. A clean clone of
cedf8bf with an empty HOME passed `.ci/run` here (12 passed, 0 failed) in 76 minutes, beside a sign-off run.
Since then the testbench has gained the depth checks and CI the depth step (13 steps). With them the depth
step passes in 5 s and the sign-off bench steps of both revisions pass (runs/queue_depths.rst), but a whole
`.ci/run` has not been made since.

## Documents

- doc/plan.rst: the specification, with the pipelines, the ownership protocol, resets, clocking, test,
  floorplan, the derivation of sizes and margins, and the RTL freeze.
- doc/interface.rst: ports and registers, precise enough to verify from.
- doc/integration.rst: integration notes for the level above, with the hand-off views and their limits.
- doc/design_review.rst: the review findings and the runs that cover them.
- murphi/README.rst: what the protocol models check and found.
- runs/: the table of runs and their records.
