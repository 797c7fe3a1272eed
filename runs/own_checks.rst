Own checks on the routed netlists
=================================

We ran ``make own-checks-base`` and ``make own-checks-final`` on the routed
netlists ``build/REVISION/layout/final.v`` with their ``final.def`` and
``final.spef``, as the layout flow wrote them in the work tree at commit
7381645, with the check scripts of commit 1ba73e4. The floorplan check read
``3_place.def`` as before. Each of the checks below also ran on the placed
netlists (``3_place.v``) while the scripts were written, with the same
verdicts but the idle run, which is described under the miss.

Results
-------

=================================  ========================  ========================  ==========
Check                              base                      final                     Limit
=================================  ========================  ========================  ==========
Scan shift, chains passed          40 of 40                  40 of 40
Flops in chains, longest chain     23,621, longest 602       26,217, longest 669
Four-state start, RTL              8 of 8 outputs known      8 of 8 outputs known
Four-state start, netlist          8 of 8 outputs known      8 of 8 outputs known
SLVT share                         1.99% (1,515 of 75,950)   3.77% (3,326 of 88,231)   35%
Gated-flop share                   99.47% (23,499/23,625)    99.51% (26,093/26,221)    90% min.
Idle power at SS, idle/workload    1.042 / 38.56 mW          1.241 / 41.50 mW
Idle ratio at SS                   2.70%                     2.99%                     15%
Idle power at TT, idle/workload    0.826 / 47.87 mW          0.825 / 51.13 mW
Idle ratio at TT                   1.73%                     1.61%                     15%
Idle run of the bench on netlist   BENCH PASS                BENCH FAIL                pass
Floorplan and pins                 pass                      pass
=================================  ========================  ========================  ==========

The power figures are standard cells only, with the SRAM macros taken out.
They come from the netlist's own activity: Poppy ran the bench's
``+test=workload +seed=1`` and ``+test=idle +seed=2`` runs on the routed
netlist, dumping its nets, and each run's FIGURE window (103.1 to 2689.4 ns
for the workload, 121.5 to 2848.5 ns for idle) became a SAIF file of every
cell pin. OpenROAD read it with the extracted SPEF and propagated clocks, and
98.8% of pins carried activity (the rest are tie and unconnected pins). The
SRAM model is typical-only, so the macro rows, which the ratio leaves out, are
estimates. The ungated flops, 126 (base) and 128 (final), are clocked straight
from ``clk_core`` or ``clk_fabric``: the synchronizers and handshakes of the
crossings, the reset synchronizers, the token unit, the scoreboard counters,
the fill control's state and the AHB state. In idle, the clock tree
up to the 198 clock gates takes about half of the standard-cell power.

The SRAM contents are never read in idle, so ``scan_out[3]``, which ends on a
bank's read word, stays unknown in the idle run. The bench compares it with
``!==`` and takes it as unchanged.

The miss
--------

The final revision's idle run fails on its netlist::

    BENCH FAIL at 2848.451 ns, core edge 3133: outputs moved in 1501 idle cycles

Only ``scan_out[22]`` moves. Chain 22 of the current stitching ends on
``u_cdc.u_req_sync.q``, the synchronized snapshot request, and the snapshot
handshake between the clocks runs all the time, so this flop toggles every six
``clk_fabric`` cycles even in idle. With ``scan_en`` low the chain end is a
functional flop, while the RTL ties ``scan_out`` low, so the RTL run passes.
An earlier placement of the same revision ended chain 22 elsewhere, and its
idle run passed. The same bench run on the final netlist is part of
sign-off's gate-level check, so it will fail there too. Either the stitching
must not end a chain on a flop that toggles in idle, or the bench must not
hold ``scan_out`` steady outside scan. Neither is changed here. The idle
activity of the failed run was still measured and gives the ratio above, and
the miss stands in ``signoff/pending`` as ``tbs_final-idle_ratio``.

Self-tests
----------

``make own-checks-selftest`` ran each check on a bad input, and each failed as
it must:

=================  =========================================================  ===================================
Check              Bad input                                                  Result
=================  =========================================================  ===================================
scan shift         SI pins of the tenth flops of chains 0 and 1 exchanged     chains 0 and 1 fail, 38 pass
four-state start   ``+skip_reset=core``                                       4 outputs unknown (RTL), 5 (netlist)
SLVT share         ``--limit 0.01``                                           fails at 3.77%
gated share        every scan flop clocked from ``clk_core``                  fails at 0.00%
idle ratio         the workload's power reports as the idle run's             fails at 100% at SS and TT
=================  =========================================================  ===================================

Skipping the fabric reset alone is no bad input for the four-state check,
because the AHB side is also held in reset while it sees the core side in
reset, and all outputs stay known. The idle self-test reuses the power
reports, so it tests the comparison and not the power run itself.

Not checked
-----------

The four-state check drives idle ports and AHB reads only, for 400 core
cycles. The scan shift is checked with both clocks in phase at 10 ns and says
nothing of shift timing, which sign-off's timing covers.
