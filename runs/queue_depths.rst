Rates at queue depths 8 and 32
==============================

The fill queue depth (``FILL_QUEUE_DEPTH``, 8 to 32 in the plan, 18 in the layouts) sets how many beats the
DMA can have accepted and not yet written. The rates should not depend on it, because a hand-over at full
rate needs a lead of only three beats. Until now the testbench ran at depth 18 alone and varied the DMA's
lead (8 and 32 beats) instead, and the queue cut the lead of 32 down to 17. That showed nothing about a
queue of 8 or 32 entries.

``make depths`` now builds the RTL and the testbench at depths 8 and 32 for both revisions and runs the
workload, hand-over (leads 8 and 32), run-ahead and returns runs with the seeds of tb/runs.txt. Each depth
gets a copy of the package under build/depths with the depth replaced. The committed package keeps 18. The
runs use the four-state simulator, which builds and runs all twenty in about 6 s. The target fails on any
failed run, on a missing figure line, and when CONFIG reads another depth than the one built.

Checks that follow the depth
----------------------------

The testbench used to take the depth from CONFIG, so it followed whatever the design reported. It now takes
the depth from the package it was built with and checks the design against it:

* CONFIG[5:0] must equal the depth (before, any nonzero value passed).
* At every return, the beats held for that half must not exceed the depth.
* STATUS[21:16], the beats in the queue and input stage, must not exceed the depth.
* The hand-over run asks for a lead of min(lead, depth) beats and fails when it does not get within one beat of
  it, as before, and now also checks its fill rate over the hand-overs.
* The phases that fill the queue in the hand-over cycles and in the returns run are sized from the depth.

The reference model keeps no depth of its own. Every read is checked against a response exactly 5 cycles
after it is accepted, so the latency column below is that check's result. The RTL assertions (queue bound,
write into a full queue, issue of an uncounted or unaccepted beat) are built at the overridden depth and fail
a run when they fire.

Results
-------

Made with ``make depths`` on the RTL of commit 6144d5d with the testbench and rules of 58f0eb5 (the split of
the slice gates came later), and with ``make depths DEPTHS=18`` for the rows of the built
depth. Fill and read are GB/s over the measurement windows of each run (the fourth to the last tile for fills
and the second to the last for reads). The run-ahead and returns runs use random gaps and tile sizes, so only
their checks count. The lead is the range of beats queued for a half at its returns, leaving out the first
return and the last two.

=====  ========  ==========================  ======  ======  =======  =======  ======
depth  revision  run                         fill    read    lead     latency  result
=====  ========  ==========================  ======  ======  =======  =======  ======
8      final     workload, seed 1            140.81  140.81           5        pass
8      final     handover, lead 8, seed 6    140.81  140.81  7        5        pass
8      final     handover, lead 32, seed 7   140.81  140.81  7        5        pass
8      final     runahead, seed 5                                     5        pass
8      final     returns, seed 8                                      5        pass
8      base      workload, seed 1            140.81  140.81           5        pass
8      base      handover, lead 8, seed 6    140.81  140.81  7        5        pass
8      base      handover, lead 32, seed 7   140.81  140.81  7        5        pass
8      base      runahead, seed 5                                     5        pass
8      base      returns, seed 8                                      5        pass
18     final     workload, seed 1            140.81  140.81           5        pass
18     final     handover, lead 8, seed 6    140.81  140.81  8        5        pass
18     final     handover, lead 32, seed 7   140.81  140.81  17       5        pass
18     final     runahead, seed 5                                     5        pass
18     final     returns, seed 8                                      5        pass
18     base      workload, seed 1            140.81  140.81           5        pass
18     base      handover, lead 8, seed 6    140.81  140.81  8        5        pass
18     base      handover, lead 32, seed 7   140.81  140.81  17       5        pass
18     base      runahead, seed 5                                     5        pass
18     base      returns, seed 8                                      5        pass
32     final     workload, seed 1            140.81  140.81           5        pass
32     final     handover, lead 8, seed 6    140.81  140.81  8        5        pass
32     final     handover, lead 32, seed 7   140.81  140.81  31       5        pass
32     final     runahead, seed 5                                     5        pass
32     final     returns, seed 8                                      5        pass
32     base      workload, seed 1            140.81  140.81           5        pass
32     base      handover, lead 8, seed 6    140.81  140.81  8        5        pass
32     base      handover, lead 32, seed 7   140.81  140.81  31       5        pass
32     base      runahead, seed 5                                     5        pass
32     base      returns, seed 8                                      5        pass
=====  ========  ==========================  ======  ======  =======  =======  ======

A lead of the whole queue makes the DMA stall once at the first hand-over, and the lead then settles one beat
below the depth (7 at depth 8, 31 at depth 32). Only at depth 32 does the lead of 32 really run 32 beats
ahead. Some lines of the output::

    8      final  test=handover,lead=32,seed=7       pass   0.11 s  latency 5  fill 140.81 read 140.81 GB/s, lead 7-7
    32     final  test=handover,lead=32,seed=7       pass   0.14 s  latency 5  fill 140.81 read 140.81 GB/s, lead 31-31
    depths 8 32, final: total 3.10 s, 0 failed
    depths 8 32, base: total 3.13 s, 0 failed

No depth failed, so there is no design fault to report and the RTL is unchanged.

The target on a bad input
-------------------------

A depth of 3, below the specified range, leaves the DMA only two beats ahead at a hand-over, one short of the
interface's condition for full rate. ``make depths DEPTHS=3`` fails as it should::

    3      final  test=workload,seed=1               FAIL   0.44 s  latency 5  fill 140.58 read 140.57 GB/s  ( BENCH FAIL at 2693.012 ns, core edge 2962: fill rate below 140.8 GB/s )
    3      final  test=handover,lead=8,seed=6        FAIL   0.16 s  latency 5  fill 139.84 read 139.82 GB/s, lead 2-3  ( BENCH FAIL at 874.103 ns, core edge 961: fill rate below 140.8 GB/s over the hand-overs )
    depths 3, final: total 1.15 s, 3 failed
    make: *** [mk/depths.mk:70: depths-final] Error 1

Depths 4 to 6 pass every run on the final, with a lead of one beat below the depth.

The new bench checks were also run once against copies of the RTL that break the depth, none of them
committed. With the queue, fill control and scoreboard built 2 entries deeper than the package says, the
workload and returns runs fail on "10 beats held for half 0 at its return, the queue takes 8" and on
"STATUS 00090008 counts 9 beats in a queue of 8". Built 2 entries shallower, the hand-over run with a lead of
32 misses its goal ("lead at return 2 was 5 beats, 8 intended"). The deeper copy passes the hand-over run,
because the testbench itself holds the DMA to a lead of the depth there. With CONFIG reading one more than the
package, the hand-over run fails on "CONFIG is 00280109".

What else was run, and what was not
-----------------------------------

By hand, outside the target: all twelve runs of tb/runs.txt at depths 8 and 32 on both revisions (48 runs),
and the workload, hand-over (leads 8, 20 and 32), run-ahead, returns, masked, tokens and modes runs with ten
further seeds (21 to 30), 360 runs. Every one passed, and every workload and hand-over run gave 140.81 GB/s
both ways.

Verilator, which sign-off uses, built the same twenty runs once on that RTL through the bench's own
build rule (``make build/depths/DEPTH/REVISION/sim/obj/Vtbs_tb``, about 9 minutes a build) and ran them with
the plusargs of tb/runs.txt. Every run passed with the same figures as in the table. The target itself stays
on the four-state simulator for its speed. With the changed testbench, ``make sim-final`` and ``make
sim-base`` (Verilator, depth 18) pass all twelve runs, and so do CI's sign-off steps on both revisions
(``signoff run signoff/tbs_REVISION.toml --only lock,design,bench,mutants,coverage -j 4``)::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Their lock check was not applicable in this working copy, which has no lock file beside it, so it printed
N/A. The mutants check still reports its known survivor, the SRAM clock gate of half 1 stuck open
(runs/mutants_coverage.rst).

Not checked at depths 8 and 32: synthesis, layout, timing and scan. The plan's limit of 800 flops a scan
chain holds only up to a depth of 22 in the final, so a deeper queue would need more chains or a new
outline. Masked fills run at depths 8 and 32 only in the masked run, by hand, not in the target. The target
uses one seed per run.

After the split of the queue's slice gates (f01c33f), ``make depths`` was run again at 88ba9e0: all twenty
runs passed at 140.8 GB/s both ways with a read latency of 5 cycles, and ``make depths-final DEPTHS=3`` failed
at 139.8 GB/s, as before.
