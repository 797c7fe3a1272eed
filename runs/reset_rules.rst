Reset rules at the ports, and the reset assertion's timing
==========================================================

Two port rules failed around resets in every revision, and two checks covered less than they claimed. This
record gives the causes, the tests that show them, the mends, and the layout trials of the four levels that
followed. The release run of these layouts has not been made, so every figure below is a trial figure with
its commit.

The two rules
-------------

**rd_rsp_data over a core reset.** The interface (Reads) says that ``rd_rsp_data`` holds its last response
while ``rd_rsp_valid`` is low, and a core reset drops every read in flight. The response register's clock gate
was opened with ``rd_s4_valid | !rst_n``, so in reset the register, which has no reset value to apply, loaded
the crossbar at every edge, and at the assertion edge it also took the read in stage 4 that the reset drops.
The gate now opens with ``rd_s4_valid & rst_n``.

**A selected IDLE in a fabric reset.** AHB-Lite wants a zero-wait-state OKAY for every IDLE and BUSY transfer.
``ahb_hreadyout`` was ANDed with the synchronized fabric reset, so an IDLE taken during the reset, or just
before it, waited for the whole reset and the first two edges after it, and every master on the bus with it.
In reset it now follows the data-phase record, which has no reset: low only in the data phase of a NONSEQ or
SEQ transfer, which still ends with ERROR after the release.

The bench (d508a01) checks both in every run and adds directed cases to the existing runs: in ``resets``,
eight reads back to back and a core reset 0 to 5 cycles after the last; in ``ahb``, IDLE and BUSY transfers
taken at the edge before the fall, at edges 1 to 8 after it, at edges 1 and 2 after the rise, and a parked
stream through a whole reset. The release is now timed through a read held across the reset, since
``ahb_hreadyout`` no longer falls without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - revision
     - before the mend (d508a01)
     - after the mend (95a0b31)
   * - base, final
     - 9 of 12 runs pass; ``resets`` (81 failed checks), ``ahb`` (38), test-mode ``resets`` (76)
     - 12 of 12
   * - final with ECO 1
     - 15 of 21; the same three and three fill-stall reset runs
     - 21 of 21
   * - final with ECO 2
     - 23 of 32; the same six and three refused-write reset runs
     - 32 of 32

Typical lines before the mend::

    core reset 0 cycles after the last of eight reads: rd_rsp_data shows the data of read 4 in reset, read 3 held expected
    IDLE or BUSY taken at the edge before rst_fabric_n fell: transfer 0 returned 00000000 after 10 wait states, OKAY at once expected

k = 0 to 3 failed and k = 4 and 5 passed, as expected, and an IDLE taken at the second edge after the rise
passed. With the mends the four-state check passed on netlists synthesized from them (16 of 16 on the base and
the final), and both bench faults still failed with their expected lines (``make bench-faults``). The
twelve-run bench took 1.35 s on the base (``make sim-base`` at 95a0b31).

The reset assertion's timing
----------------------------

The functional constraints bound each reset from its pin (``set_max_delay -ignore_clock_latency``, two
``clk_core`` periods or one ``clk_fabric`` period). OpenSTA follows a flop's clear arc only with
``sta_preset_clear_arcs_enabled`` set, and neither the flow nor the sign-off command set it, so the bounds
ended at the synchronizers' clear pins and the path on to the gated outputs was timed by nothing. The
layout flow now sets the variable (2598607), and a new own check (``make check-reset-REV``,
scripts/check_reset.tcl) times both resets through the clear arcs at SS, TT and FF in a session a corner.
At an output OpenSTA takes the output delay off the bound, so ``fill_ready`` has 1,363.2 ps and
``ahb_hreadyout`` 916.7 ps; a flop's data pin has the bound less its setup time.

Worst slack at SS, from the reset pin to any endpoint:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - without clear arcs, layouts of 2f7369b
     - with clear arcs, layouts of 2f7369b
     - with clear arcs, trial of f3f2077
   * - base
     - 1131.8 / 1503.3 ps (3 endpoints each)
     - 328.2 ps (``fill_ready``) / 268.7 ps
     - 602.7 / 367.3 ps
   * - final
     - 1253.9 / 1534.2 ps
     - 499.6 ps (``tok_free_ready``) / 418.9 ps
     - 546.5 / 355.2 ps
   * - final with ECO 1
     - 1167.6 / 1533.6 ps
     - 414.5 / 417.4 ps
     - 515.7 / 352.5 ps
   * - final with ECO 2
     - 1167.6 / 1532.9 ps
     - 414.1 / 387.9 ps
     - 512.2 / 320.6 ps

Each cell is ``rst_core_n`` / ``rst_fabric_n``. With the arcs, ``rst_core_n`` reaches 1,052 to 1,105
endpoints (416 to 467 flop data pins, 628 or 629 clock-gate enables, its five outputs) and ``rst_fabric_n``
25 or 26, ``ahb_hreadyout`` and ``ahb_hresp`` among them. On the base of 2f7369b the worst path to
``fill_ready`` took 737.8 ps from the east pin to the synchronizer at x = 65.5 um (17 buffers and the 125 ps
delay cell that the tree stage puts ahead of the clear pins for scan shift), 68.4 ps in the clear arc and
228.8 ps in the gating and the output buffer. The self-test fails with the arcs left off (no output reached)
and with the bounds cut to a quarter (1,069 endpoints negative). TT and FF leave more (806.1 and 946.3 ps
from ``rst_core_n`` on ECO 2).

Layouts
-------

Every level was laid out again from the mended RTL. The first trial (RTL mends and the clear arcs, scripts as
at 698c7f0) closed worse than the release's layouts, because the changed netlist moved placement:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - trial 1, setup / hold
     - cause
     - trial 2 (f3f2077), setup / hold
   * - base
     - 39.98 / 3.47 ps
     - the repair's 6 ps hold estimate on ``fill_data[644]`` came out 4.26 ps once routed
     - 40.89 / 5.98 ps
   * - final
     - 17.80 / 5.51 ps
     - ``rd_req_half`` to ``rd_req_ready`` behind a BUFx2 output buffer, above the 10 ps margin
     - 30.67 / 5.51 ps
   * - final with ECO 1
     - 13.60 / 6.04 ps
     - ECO 1's load on ``fill_valid``'s clock-gate path
     - 26.37 / 6.00 ps
   * - final with ECO 2
     - -243.83 / 6.04 ps
     - seven weak spares in five clusters between ``ahb_haddr[3]`` and ERROR[2]'s D
     - 30.07 / 6.01 ps

The ECO stage now repairs to a setup margin of 25 ps (the plan's goal of 20 ps and 5 ps for the loads that
the ECO levels add) and takes a second round on the wires of its own route when an end is still under a
margin (f3f2077). The base needed it: its second round resized one cell and rerouted 2 nets. ECO 1's repair
added 61 cells to its stage's 343. ECO 2's spare assignment now keeps the longest chain of wire through the
new gates shortest first (fe6a6f6). On trial 1's ECO 1 database it took the chain from 366 to 212 um and the
two failing ends from -243.8 and -145.7 ps to +33.5 and +30.0 ps (37 spares, the farthest pin 65.9 um away).
In trial 2 the new paths have at least 30.1 ps of setup at SS, and ``ahb_hwdata[2]`` 129.9 ps of hold at FF
against 20.3 ps on ``ahb_hwdata[1]``.

In trial 2 the pins, macros and upper straps of the final and of both ECO levels equal the base's (``make
pin-compare pin-compare-eco1 pin-compare-eco2``), ECO 2's mask list against ECO 1 names M2 to M7 and V1 to V6
alone with no instance changed (``make mask-list``), and the own reset check passed on all four levels.

What was not run
----------------

No sign-off run was made on these layouts. The release run of that time (2f7369b) held the machine's memory,
and two of the trial's reference-register sessions were stopped by the kernel for memory and run again. The
sign-off mutants of the new bench, run outside CI at 95a0b31's RTL and its ECO patches, caught 30 of 30, and
20 of 20 in control logic, on each of the four levels, each with one set aside by rule (``signoff run --only
mutants``).
