# Intrados-TBS

Intrados-TBS is a double-buffered activation tile buffer that sits beside a tensor core of a training
accelerator. A DMA engine fills one half of the buffer over a 1024-bit fill stream while the tensor array reads
the other half, by row or by word column, and the core sequencer passes the halves back and forth with tokens.
Each half holds 256 rows of 1024 bits in eight 256x128 single-port SRAMs with a diagonal skew, so a row write
and a word-column read each touch every bank once. A 32-bit AHB-Lite slave on its own clock gives status,
counters and error bits. The block is built in ASAP7 at 1.1 GHz, flat, in two revisions with the same ports and
outline: `base`, and `final`, which adds byte-masked fills done as read-modify-write.

![Placed final revision](doc/images/layout_place_final.png)

The picture shows the placed final revision: eight bank columns of two SRAMs each (half 0 above half 1), the
bank logic and queue slices in the channels beside them, and the control and crossbars in the middle region.

**Status: not signed off.** The design has been synthesized and placed in both revisions. Clock tree,
routing, GDS and a whole sign-off run have not been made yet. Every open item is listed in
[signoff/pending](signoff/pending).

## Targets and results

| target | limit | base | final | run |
|---|---|---|---|---|
| fill and read rate (bench, workload) | at least 140.8 GB/s | 140.8 | 140.8 | sign-off bench, commit 523b36b |
| read latency (bench) | at most 6 cycles | 5 | 5 | sign-off bench, commit 523b36b |
| cells (synthesized) | about 52,000 final | 44,289 | 51,026 | runs/synthesis_depth.rst |
| setup at placement, SS, func, ideal clock | no worse than -45 ps (placement goal) | see runs/ | see runs/ | runs/ |
| utilization at start of placement | 47% final, near 43% base | 41.8% | 47.1% | runs/ |
| SLVT share (synthesized) | at most 35% | 2.1% | 1.9% | runs/synthesis_depth.rst |
| outline | 1.6:1, fill north, read south, tokens and AHB west | 301.5 x 188.5 um | same | floorplan check |
| pin and macro positions | equal in both revisions | equal | equal | floorplan check |
| skew, hold, IR drop, idle power, gated share, DRC, LVS | see the specification | not yet measured | not yet measured | |

Figures come from the runs named in the last column; runs/ keeps the table of runs and a record of each one
that decided something.

## Building

The project needs the machine's `signoff` command, Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus
the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make sim-base`, `make sim-final` | the testbench on the RTL, every run of tb/runs.txt |
| `make synth-base`, `make synth-final` | synthesis |
| `make place-base`, `make place-final` | floorplan, power grid, scan, placement (the final first: it sets the outline) |
| `make eqcheck-layout-final` | equivalence of the placed netlist with the RTL |
| `make model` | the Murphi models of the ownership protocol (outside CI; needs rumur) |
| `make ci` | what CI runs |

The test command, which CI calls through `.ci/run`, is:

    make ci

## Documents

- doc/plan.rst: the specification, with the pipelines, the ownership protocol, resets, clocking, test,
  floorplan and the derivation of sizes and margins.
- doc/interface.rst: ports and registers, precise enough to verify from.
- doc/design_review.rst: the review findings and the runs that cover them.
- murphi/README.rst: what the protocol models check and found.
- runs/: the table of runs and their records.
