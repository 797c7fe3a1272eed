Intrados-TBS integration notes
==============================

Intrados-TBS is delivered as a flat hard block, 302.832 x 189.270 um, one for each tensor core. Both
revisions have the same outline, pins, macro placement and supply straps, so a top can be floorplanned with
either and switched later. The ports and registers are specified in the interface document, and the design
itself in the plan. These notes cover what the level above needs in order to place, connect, time and test
the block.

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
otherwise be counted into every arc. Two limits of the views should be known:

- The timing-model writer leaves out exceptions given with ``-through`` or ``-to``. The reset bounds and the
  crossings' exceptions therefore do not relax any arc, so the views are tighter than the block on those paths.
- The SRAM has a typical view only, which every corner reads with a 10% derate. Arcs through the macros are
  estimates at the slow and fast corners.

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
     - fill, read, tokens, queue and banks. Skew within the block is at most 80 ps over every flop and
       SRAM clock pin
   * - ``clk_fabric``
     - 1666.7 ps
     - AHB-Lite register file only, asynchronous to ``clk_core``
   * - both, in scan shift
     - 10 ns
     - ``scan_en`` and ``test_mode`` high

The block has its own clock trees. Their insertion delays, from the clock pin to the registers, are in the
timing views as clock-tree paths. On the final layout built at commit 7c1467a (views built by
``make handoff-final``, 5% OCV included) they are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 358 to 423 ps
     - 266 to 312 ps
     - 213 to 253 ps
   * - ``clk_fabric``
     - 95 to 106 ps
     - 70 to 78 ps
     - 56 to 62 ps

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
to its own clock, so the resets need no timing relation to any clock at the top. They are bounded inside the
block (two ``clk_core`` periods for ``rst_core_n``, one ``clk_fabric`` period for ``rst_fabric_n``), which the
top should respect when it buffers them.

Test
----

The block is full scan with 40 chains that share the ``scan_en`` port. Chains 0 to 38 are on ``clk_core`` and
chain 39 holds the ``clk_fabric`` flops. Each chain starts at ``scan_in[k]`` and ends at ``scan_out[k]``, and
the flops' inverting outputs mean that a chain may invert, so the ATPG tool should take the chain list from
the layout (build/REV/layout/scan_chains.txt). Chains hold up to 800 flops.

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

The final revision draws about 177 mW in the sign-off power run (176.8 mW on the layouts of 7c1467a), SRAMs
included at 5 mW each, which is an estimate since the macro's power is a fixed figure. Idle power with the
clocks running and no traffic was 2.65% of the workload's standard-cell power at SS and 1.53% at TT in the
project's own check on the same layout.
