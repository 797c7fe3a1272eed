Own checks on the routed netlists
=================================

``make own-checks-base`` and ``make own-checks-final`` ran on the routed netlists
``build/REVISION/layout/final.v`` with their ``final.def`` and ``final.spef``, as
built with the hold repair change (layouts of 7c1467a). The floorplan check
read ``3_place.def``. Every check passed for both revisions, and
``signoff/pending`` holds no row of these checks. The sections after the
results keep the record of the first run at commit 1ba73e4.

Results
-------

=================================  ========================  ========================  ==========
Check                              base                      final                     Limit
=================================  ========================  ========================  ==========
Scan shift, chains passed          40 of 40                  40 of 40
Flops in chains, longest chain     23,621, longest 602       26,217, longest 669
Four-state start, RTL              8 of 8 outputs known      8 of 8 outputs known
Four-state start, netlist          8 of 8 outputs known      8 of 8 outputs known
SLVT share                         1.55% (1,025 of 66,062)   2.47% (1,852 of 75,033)   35%
Gated-flop share                   99.46% (23,498/23,625)    99.51% (26,092/26,221)    90% min.
Idle power at SS, idle/workload    1.063 / 38.85 mW          1.098 / 41.48 mW
Idle ratio at SS                   2.74%                     2.65%                     15%
Idle power at TT, idle/workload    0.878 / 48.26 mW          0.788 / 51.36 mW
Idle ratio at TT                   1.82%                     1.53%                     15%
Bench idle and workload runs       BENCH PASS                BENCH PASS
clk_core skew, SS / TT / FF        52.6 / 33.1 / 26.5 ps     46.0 / 33.3 / 32.7 ps     80 ps
Floorplan and pins                 pass                      pass
=================================  ========================  ========================  ==========

The power figures are standard cells only, with the SRAM macros taken out.
They come from the netlist's own activity: the simulator ran the bench's
``+test=workload +seed=1`` and ``+test=idle +seed=2`` runs on the routed
netlist, dumping its nets, and each run's FIGURE window (103.1 to 2689.4 ns
for the workload, 121.5 to 2848.5 ns for idle) became a SAIF file of every
cell pin. OpenROAD read it with the extracted SPEF and propagated clocks, and
98.8% of pins carried activity (the rest are tie and unconnected pins). The
SRAM model is typical-only, so the macro rows, which the ratio leaves out, are
estimates. The ungated flops, 127 (base) and 129 (final), are clocked straight
from ``clk_core`` or ``clk_fabric``: the synchronizers and handshakes of the
crossings, the reset synchronizers, the token unit, the scoreboard counters,
the fill control's state and the AHB state. In idle, the clock tree
up to the 198 clock gates takes about half of the standard-cell power.

The first run
-------------

A first run at commit 1ba73e4, on the routed netlists written before the
last clock tree and routing changes, passed every item but one. The final
revision's idle run failed on its netlist::

    BENCH FAIL at 2848.451 ns, core edge 3133: outputs moved in 1501 idle cycles

Only ``scan_out[22]`` moved. Chain 22 ends on ``u_cdc.u_req_sync.q``, the
synchronized snapshot request, and the snapshot handshake between the clocks
runs all the time, so this flop toggles every six ``clk_fabric`` cycles even in
idle. With ``scan_en`` low the chain end is a functional flop, while the RTL
ties ``scan_out`` low, so the RTL run passed. The check still measured the
activity of the failed run and listed the miss in ``signoff/pending`` as
``tbs_final-idle_ratio``. The testbench was then changed to let ``scan_out``
move outside scan (commit 9ce1973), and the rerun above passed and cleared
the row.

=====================  ======================  ======================
Final revision         First run               Rerun
=====================  ======================  ======================
Idle bench run         BENCH FAIL              BENCH PASS
SLVT share             3.77%                   4.38%
Idle ratio at SS       2.99% (1.241/41.50 mW)  3.14% (1.313/41.82 mW)
Idle ratio at TT       1.61% (0.825/51.13 mW)  1.63% (0.837/51.33 mW)
=====================  ======================  ======================

Self-tests
----------

Each check's self-test ran on a bad input made from the first run's final
netlist, and each failed as it must:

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
