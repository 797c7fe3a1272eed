Intrados-TBS integration notes
==============================

Intrados-TBS is delivered as a flat hard block, 302.832 x 189.270 um, one for each tensor core. Both revisions
have the same outline, pins, macro placement and supply straps (the pin comparison in ``make signoff`` found no
difference at 71e2c4a, at 3595090, at 4049892 and in the release run at 5e03347), so a top can be floorplanned
with either and switched later. The ports
and registers are specified in the interface document, and the design itself in the plan. These notes cover
what the level above needs in order to place, connect, time and test the block.

The released layouts are those that ``make signoff`` built from a clean checkout at commit 5e03347, the
release run of 1.0.1 (runs/signoff_release_1_0_1.rst). Release 1.0 came from the same command at 4049892.
Many figures here were measured on the layouts that the same command built at 71e2c4a, and runs on copies of
them, each named where it is given. All share the design, outline, macros, pins and straps (the pin comparison
of the routed finals of 1.0 and 1.0.1 found no difference). The layouts of 1.0.1 count the port budgets from
sign-off's own reference registers and buffer every input at its pin (runs/reference_registers.rst), so their
placement, clock tree, clock arrivals and port slacks differ from the earlier ones by a few picoseconds. The
read-back of the released views is given below beside the earlier ones.

Hand-off views
--------------

``make signoff`` builds every view of both revisions, and ``make handoff-REV`` builds one revision's alone
(REV is ``base`` or ``final``). The views land in build/REV/handoff and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``intrados_tbs.gds``
     - layout with the kit's cells and the SRAM views merged in
   * - ``intrados_tbs.lef``
     - abstract: pins, supply straps and routing blockages on M1 to M9
   * - ``intrados_tbs.def``
     - the routed design
   * - ``intrados_tbs.v``
     - routed netlist, without fill and decap cells
   * - ``intrados_tbs.spef``
     - parasitics extracted from the routed design
   * - ``intrados_tbs_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views at the slow, typical and fast corners
   * - ``intrados_tbs.func.sdc``, ``intrados_tbs.shift.sdc``
     - the block's constraints of each mode as resolved on the layout, for a top that times the block flat

Each timing view is written in a session that has only its own corner loaded. With several corners loaded,
the fast view takes the slow corner's clock-to-output and would hide hold misses at the top. The views are
written from the functional constraints without the port driving cell, because the driver's delay would
otherwise be counted into every arc. The SRAM has a typical view only, which every corner reads with a 10%
derate, so arcs through the macros are estimates at the slow and fast corners. How a top times the block
with these views, and what they leave out, is described under "Timing at the top" below.

The final with ECO 1
~~~~~~~~~~~~~~~~~~~~

The final drop hands off the final with ECO 1 (FILL_STALL_COUNT at 0x020, ID 0x5442_5302), built by ``make
final-final_eco1`` on the final's released routed database and signed off at its own level
(signoff/tbs_final_eco1.toml). ``make handoff-final_eco1`` writes the same views into
build/final_eco1/handoff, in the same sessions, and ``make readback-final_eco1`` reads them back. The ECO keeps
the ports, pins, pin order, outline and the place of every released cell, so a top floorplanned with the final
takes it unchanged: the pin comparison of the base against it finds no difference. Inside, the clock trees of
the snapshot and copy gates and of ``clk_core`` gain one buffer or gate each, and the ECO's repairs add cells on
released nets, so the views' arcs differ from the released final's by a few picoseconds; a top re-times with
the new views. The read-back figures are given under "Read-back" below and in runs/eco1.rst.

The final with ECO 2
~~~~~~~~~~~~~~~~~~~~

From release 1.2 the final drop hands off the final with ECO 2 (writes to read-only registers refused and
recorded in ERROR[2], ID 0x5442_5303), built by ``make eco2`` as a metal-only change on the final with ECO 1,
whose layout now carries spare cells. ``make handoff-final_eco2`` writes its views into build/final_eco2/handoff
and ``make readback-final_eco2`` reads them back. Every cell, fill cell and tie cell stays where it was in the
final with ECO 1, so the base layers of the two are the same and only metal and via masks change. The mask
list, build/final_eco2/handoff/mask_list.rpt (``make mask-list``), names the GDS layers that differ: on the
trial layout M2 to M7 and V1 to V6, with no cell added, removed or moved (runs/eco2.rst). The ports, pins, pin
order and outline are those of every other revision, and ``ahb_hwdata[2]`` now has a port buffer, a spare
BUFx2 in channel 0 beside the west pins, so a top sees a load on that pin and a hold arc at the block's port.
The final with ECO 2 is signed off in release 1.2 (runs/signoff_release_1_2.rst); release 1.1's hand-off
was the final with ECO 1.

Placement and supplies
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``fill_*``, in word order over the middle of the edge
   * - south
     - M5
     - ``rd_*``, in word order over the middle of the edge
   * - west
     - M6
     - ``tok_*``, ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
   * - east
     - M6
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry power only. The supply pins ``VDD`` and
``VSS`` are the block's M9 straps (1.6 um wide, in pairs every 21.6 um, running north to south over the whole
core). The top should feed every strap. The block uses every layer up to M9, so the top routes no signal
over it.

The fill port faces the DMA side and the read port faces the tensor array, whose 320 ps outside budget
assumes that the array sits next to the south edge.

The block is built with a fill queue of 18 beats, so the DMA can have at most 18 beats accepted and not yet
issued to the SRAMs (19 not yet written). Full rate needs a lead of only three beats when each offer is taken
(beats accepted less reads accepted), with phases of equal length. With the RTL built at depths 8 and 32 the
testbench's workload, hand-over, run-ahead and returns runs pass on both revisions at 140.8 GB/s both ways and
a read latency of 5 cycles, as at 18 (``make depths`` at commit 88ba9e0, whose RTL and testbench are those of
71e2c4a).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - notes
   * - ``clk_core``
     - 909.1 ps
     - fill, read, tokens, queue and banks
   * - ``clk_fabric``
     - 1666.7 ps
     - AHB-Lite register file only, asynchronous to ``clk_core``
   * - both, in scan shift
     - 10 ns
     - ``scan_en`` and ``test_mode`` high

The block has its own clock trees. The specification allows at most 80 ps of skew over every flop and SRAM
clock pin of ``clk_core``. The final stage of the layouts of 71e2c4a measured 50.1 ps at SS and 23.1 ps at FF
on the final, and 45.7 ps and 26.4 ps on the base (build/REV/layout/final.log).

The insertion delays, from the clock pin to the registers, are in the timing views as clock-tree paths. In the
views of 71e2c4a (shortest and longest clock-tree arc at the smallest input slew, 5% OCV included) they are:

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - revision
     - clock
     - SS
     - TT
     - FF
   * - final
     - ``clk_core``
     - 333 to 401 ps
     - 249 to 294 ps
     - 201 to 235 ps
   * - final
     - ``clk_fabric``
     - 99 to 112 ps
     - 74 to 84 ps
     - 59 to 68 ps
   * - base
     - ``clk_core``
     - 363 to 423 ps
     - 270 to 311 ps
     - 214 to 249 ps
   * - base
     - ``clk_fabric``
     - 129 to 139 ps
     - 97 to 105 ps
     - 79 to 86 ps

A top that balances its own registers against the block's should aim at these latencies, not at the clock pin.
The port budgets below are referred to the mean arrival at the block's registers.

Port timing
-----------

The block was closed with the outside budgets of the specification, each as input and output delay against
the clock's mean arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - outside, max
     - clock
   * - ``fill_*``
     - 455 ps
     - ``clk_core``
   * - ``rd_*``
     - 320 ps
     - ``clk_core``
   * - ``tok_*``
     - 365 ps
     - ``clk_core``
   * - ``ahb_*``
     - 750 ps
     - ``clk_fabric``
   * - ``scan_in``, ``scan_out``, in functional mode
     - 100 ps
     - ``clk_core``, and ``clk_fabric`` for index 39

The minimum delay outside is 0 on every port. ``rd_req_ready`` depends combinationally on ``rd_req_half``
(a 2:1 selection and the core reset), so the array must present ``rd_req_half`` early enough for a same-cycle
answer. Every other output comes from a register, ANDed with its domain's synchronized reset.

Resets
------

Both resets are active low and asserted asynchronously. Each must be held for at least 8 cycles of
``clk_fabric`` (13.3 ns) with both clocks running, whichever reset it is. The block synchronizes each release
to its own clock, so the resets need no timing relation to any clock at the top. Inside the block each
assertion is timed from the pin through its synchronizer's clear arc to every flop, clock-gate enable and
gated output, within two ``clk_core`` periods for ``rst_core_n`` and one ``clk_fabric`` period for
``rst_fabric_n``, less the output's budget at an output. The worst slack left over the four levels at SS is
549.0 ps from ``rst_core_n`` (at ``rd_rsp_valid``, on the finals with ECO 1 and ECO 2) and 313.5 ps from
``rst_fabric_n`` (at ``ahb_hreadyout``, on the final with ECO 2), by ``make check-reset-REV`` in the third
release run of 1.2 at 62e4eba; the base, whose layout that run left unchanged, keeps 602.7 and 367.3 ps. The
top's reset nets may take no more than that, as given under "Timing at the top".

Timing at the top
-----------------

A top that reads the abstract and the timing views should time the block with propagated clocks. The views
keep the block's clock trees inside their arcs and give the insertion as clock-tree arcs. With an ideal
clock, OpenSTA takes that insertion off at the block's clock pin, which times the block's registers as if
they were clocked ideally. On the views of 7c1467a it reported this as a "macro clock tree delay" of -358 ps
on ``clk_core`` at SS, the shortest clock-tree arc of that view (runs/handoff_readback.rst).

The port budgets count from one register of the block, the one whose clock arrival is nearest the mean at
every corner (``at_mean_arrival`` in the functional constraints). A top that applies the budgets at the
block's pins, with its own clock reaching the block's clock pin, therefore moves them by that register's
arrival: input delays grow by it and output delays shrink by it. The late arrival serves the latest data at
an input and the hold edge at an output, the early one the earliest data at an input and the setup edge at
an output. For example, on the final revision at SS the 455 ps fill budget becomes an input delay of
878.2 ps (max) and 360.6 ps (min), and the 320 ps read budget an output delay of -40.6 ps (max) and
-423.2 ps (min). The arrivals below come from the block's own routed timing (``make readback-final
readback-base`` at commit 88ba9e0, on the layouts of 71e2c4a).

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - revision
     - clock
     - SS, early
     - SS, late
     - FF, early
     - FF, late
   * - final
     - ``clk_core``
     - 360.6 ps
     - 423.2 ps
     - 213.0 ps
     - 243.8 ps
   * - final
     - ``clk_fabric``
     - 118.3 ps
     - 140.0 ps
     - 66.9 ps
     - 78.3 ps
   * - base
     - ``clk_core``
     - 384.9 ps
     - 448.0 ps
     - 224.8 ps
     - 259.9 ps
   * - base
     - ``clk_fabric``
     - 149.5 ps
     - 174.6 ps
     - 85.5 ps
     - 99.2 ps

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The views hold functional mode only, and the timing-model writer leaves out every exception given with
``-through`` or ``-to``. We measured the effect at the ports with the read-back below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - left out
     - effect at the top
     - what the top does
   * - reset bounds (``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and ``rst_fabric_n``)
     - The views carry the assertion as arcs from each reset pin to its gated outputs and as a setup arc to
       its clock, but not the bounds, which cover every flop and clock-gate enable behind the
       synchronizers as well. Because the functional constraints give a reset no input delay,
       ``check_setup`` at the top also lists both reset pins as unconstrained ends.
     - Bound each reset net from its source to the block's pin with ``set_max_delay
       -ignore_clock_latency`` of 540 ps (``rst_core_n``) and 310 ps (``rst_fabric_n``), with
       ``set_false_path -hold``. These are the block's worst reset slacks above, rounded down, so the
       assertion still reaches everything inside the block within its bound when it is counted from the
       source.
   * - the crossings' exceptions between ``clk_core`` and ``clk_fabric``
     - None at the ports. Every arc of the views relates to one clock, and no port has a path to or from
       the other clock.
     - Nothing with the views. A top that times the block flat takes them from
       ``intrados_tbs.func.sdc``.
   * - scan shift and capture
     - ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs, and no view holds the shift
       budgets.
     - Time scan shift with the block flat and ``intrados_tbs.shift.sdc``.
   * - clock reconvergence credit at the outputs
     - The block's own run credits an output path with the clock path that its launching register shares
       with the reference register, up to 34 ps at SS and 19 ps at FF in the read-back at 88ba9e0. A
       register outside the block shares none of it, and the views give no credit, so the top reads
       outputs up to that much below the block's own report.
     - Take the views' figures. Every output kept positive slack at the top. The worst, ``rd_req_ready``
       (37.3 ps setup on the base at SS, 10.4 ps hold on the final at FF), comes combinationally from
       ``rd_req_half`` and takes no credit in either run.

``ahb_htrans[0]`` and ``ahb_hwdata[31:2]`` (``ahb_hwdata[31:3]`` in the final with ECO 2) reach no register,
nor does ``fill_mask`` in the base, so these ports have no arcs in the views and no timing in the block.

Read-back
~~~~~~~~~

``make readback-REV`` times the views the way a top would and compares the result with the routed block. A
generated wrapper (``intrados_tbs_readback``) holds one instance of the block with every pin on a top port
of the same name. The top reads the technology LEF, the cell LEFs, the abstract and one timing view, and
takes ``constraints/func.sdc`` as it stands (clocks, uncertainties, the ``BUFx4_ASAP7_75t_R`` drivers and
10 fF loads), with each input and output delay moved by the reference arrival above. Setup and hold are
reported at SS and at FF, one session a corner, with propagated clocks. Sessions of the same corner time the
routed block flat from its database and SPEF with the same constraints.

The rule fails when a view can't be read or lacks a pin of the abstract, when ``check_setup`` at the top
finds anything besides the two reset pins, when a port is timed on one side only, or when the worst setup or
hold slack of a port at the top differs from the block's by more than 8 ps. The block's figure is taken
without clock reconvergence credit for this comparison, and the resets' setup is listed but not compared.
The views give each port's driver a lumped pin load where the block sees the routed wire behind the port, so
small differences remain. In the read-back of the views of 71e2c4a the largest were on the base at SS, 4.7 ps
for setup at ``scan_in[39]``, whose port wire carries 18.5 fF, and 3.7 ps for hold at ``ahb_hrdata[0]``.
Every port of the final came within 2.8 ps. The 8 ps tolerance lies above these and below the faults that
the check is there to find. A view written with the clock port's driver would count that driver twice, and
that driver takes 15.5 to 21.5 ps on ``clk_core`` at SS in the same run. The FF view read in an SS session
missed by up to 427 ps (``make readback-selftest``).

The views of the final with ECO 1 read back with every one of its 2,357 ports within 2.80 ps at SS and
2.06 ps at FF (``make readback-final_eco1`` in the release run of 1.1, at 96d897b).

At commit 88ba9e0 (``make readback-final readback-base``, then ``make readback-selftest``, on copies of the
layouts and views of 71e2c4a) every compared port of both revisions came within the tolerance, and the
self-test failed as it must. The record, with the port slacks of each interface and the earlier run on the
views of 7c1467a, is runs/handoff_readback.rst.

In the release run of 1.0.1 (``make signoff`` at 5e03347) every compared port of both revisions came within the
tolerance. The largest differences were 2.6 ps (setup) and 1.2 ps (hold) at SS and 1.9 and 1.2 ps at FF over
2,357 ports of the final, and 2.4 and 1.5 ps at SS and 2.1 and 1.5 ps at FF over 2,229 ports of the base. On
the inputs the views read at most 0.9 ps more setup slack and 0.5 ps more hold slack than the block, so a top
should keep 1 ps of margin on the inputs beyond what the views report. Release 1.0 had missed on the base at SS
(``fill_data[24]`` and ``fill_data[9]``, 8.1 and 8.4 ps of setup, up to 6.8 ps optimistic for hold), because
those inputs had no port buffer and ran 110 um of wire to a buffer that placement had put halfway to their
registers, which the views give the port's driver as a lumped load. Every input now has a buffer at its pin
(runs/handoff_readback.rst).

The table below is from the views of 71e2c4a.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - revision
     - corner
     - worst setup, top
     - worst hold, top
     - largest difference, setup
     - largest difference, hold
   * - final
     - SS
     - 9.5 ps
     - 11.3 ps
     - 2.8 ps
     - 1.5 ps
   * - final
     - FF
     - 140.0 ps
     - 10.4 ps
     - 2.5 ps
     - 1.7 ps
   * - base
     - SS
     - 28.7 ps
     - 24.4 ps
     - 4.7 ps
     - 3.7 ps
   * - base
     - FF
     - 126.1 ps
     - 12.9 ps
     - 3.8 ps
     - 3.2 ps

Test
----

The block is full scan with 40 chains that share the ``scan_en`` port. Chains 0 to 38 are on ``clk_core`` and
chain 39 holds the ``clk_fabric`` flops. Each chain starts at ``scan_in[k]`` and ends at ``scan_out[k]``, and
the flops' inverting outputs mean that a chain may invert, so the ATPG tool should take the chain list from
the layout (build/REV/layout/scan_chains.txt). The specification allows up to 800 flops a chain. In the
layouts of 71e2c4a the final's chains hold 26,217 flops, at most 669 a chain, and the base's 23,621, at most
602, with 162 ``clk_fabric`` flops on chain 39 in both.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``scan_en``
     - ``test_mode``
     - operation
   * - 0
     - 0
     - functional
   * - 1
     - 1
     - scan shift, every clock gate open, reset synchronizers bypassed
   * - 0
     - 1
     - capture, reset synchronizers bypassed so the reset pins act directly

The four reset synchronizer flops are not scanned.

Power
-----

In the testbench's workload the final's standard cells draw 41.5 mW at SS and 51.5 mW at TT, and the base's
41.7 mW and 51.3 mW. Idle power with the clocks running and no traffic is 2.51% of that at SS and 1.50% at TT
on the final, and 3.06% and 1.69% on the base. These come from ``make check-idle-final`` and
``check-idle-base`` at 88ba9e0 on copies of the layouts of 71e2c4a, with the activity of the routed netlist
and its extracted wires.

The SRAMs add an estimate of 5 mW each when accessed every cycle, since the macro's power is a fixed figure.
Sign-off's power run, SRAMs included, has not been recorded for the layouts of 71e2c4a yet. On the layouts of
7c1467a it gave 176.8 mW for the final and 173.5 mW for the base (runs/signoff_freeze.rst).
