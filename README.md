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

**Status: not signed off.** The RTL is frozen (queue depth 18, 40 scan chains, outline 302.832 x 189.270 um),
and both revisions are routed to GDS in that outline. The figures below come from the layouts built at
commit f58bc6c. The sign-off runs and what is still open are listed under Sign-off.

## Targets and results

| target | limit | base | final | measured by |
|---|---|---|---|---|
| fill and read rate, sustained workload | at least 140.8 GB/s | 140.8 | 140.8 | sign-off bench |
| read latency, uncontended | at most 6 cycles | 5 | 5 | sign-off bench |
| setup, SS 0.63 V 100 C, func and shift | no negative slack | +17.5 ps (flow) | met (sign-off slack) | flow final stage; sign-off |
| hold, SS and FF | no negative slack | +5.1 ps at FF (flow) | met (sign-off slack) | flow final stage; sign-off |
| clk_core skew over every flop and SRAM clock pin | at most 80 ps | 54.6 SS, 33.7 TT, 27.7 FF ps | 48.4 SS, 34.8 TT, 30.7 FF ps | own check |
| SLVT share of cells | at most 35% | 1.35% | 2.25% | own check |
| gated flops | at least 90% | 99.46% | 99.51% | own check |
| idle over workload standard-cell power | at most 15% | 2.72% SS, 1.82% TT | 2.65% SS, 1.52% TT | own check |
| static IR drop | at most 3% per rail | not yet run | met (sign-off ir) | sign-off |
| outline | 1.6:1, fill north, read south, tokens and AHB west | 302.832 x 189.270 um | same | floorplan check |
| utilization at the start of placement | final 47%, base near 43% | 41.76% | 47.09% | floorplan stage |
| pins and macros | equal in both revisions | equal | equal | floorplan check |
| routing and DRC | no violation | 0 router violations | 0 router violations, sign-off drc passes | flow; sign-off |
| cells at synthesis | final nearest 52,000 | 44,289 | 51,026 | runs/synthesis_depth.rst |

The own checks ran on both frozen, routed layouts (runs/signoff_freeze.rst). The SRAM model is typical-only,
so figures that include the macros (IR drop, total power, the SRAM read path) are estimates.

## Sign-off

Sign-off is the machine's `signoff` command, configured in signoff/tbs_base.toml and signoff/tbs_final.toml
with the specification's locked limits. `make signoff` rebuilds both revisions to GDS, runs the command on each
in turn, and runs the project's own checks (scan shift through every chain, a four-state start, SLVT share,
gated share, idle power ratio, clock skew, floorplan and pins). Misses stand in signoff/pending.

A whole run of the final revision on the frozen layout passed 28 checks, among them slack in every mode and
corner, clocks, electrical, crossings, structure, equiv, rtl, gatesim, power, ir, drc, lvs, coverage and
mutants. Its one miss was `record`, because runs/signoff.csv had no row yet. A second whole run with
`--record`, to write that row, had passed every check it reached when this landing was made, and the row is
still missing (signoff/pending). No whole run of the base has been made; its flow timing and own checks pass.
runs/signoff_freeze.rst has the report lines.

## Building

The project needs the machine's `signoff` command, Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus
the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make sim-base`, `make sim-final` | the testbench on the RTL, every run of tb/runs.txt |
| `make synth-base`, `make synth-final` | synthesis |
| `make place-REV`, `make final-REV` | layout through placement, or through routing, the ECO, final views and GDS (the final revision first) |
| `make own-checks-REV` | the project's own sign-off scripts |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command on both revisions and the own checks |
| `make model` | the Murphi models of the ownership protocol (outside CI; needs rumur) |
| `make ci` | what CI runs |

The test command, which CI calls through `.ci/run`, is:

    make ci

It runs the lock check, the bench and mutants of both revisions, both revisions through placement with the
stage checks, the floorplan checks and their self-tests, the equivalence of the placed final with the RTL,
and early sign-off on both placed designs. It took about 25 minutes on this machine.

## Documents

- doc/plan.rst: the specification, with the pipelines, the ownership protocol, resets, clocking, test,
  floorplan, the derivation of sizes and margins, and the RTL freeze.
- doc/interface.rst: ports and registers, precise enough to verify from.
- doc/design_review.rst: the review findings and the runs that cover them.
- murphi/README.rst: what the protocol models check and found.
- runs/: the table of runs and their records.
