ECO 1 on the final: fill stall counter
======================================

ECO 1 adds FILL_STALL_COUNT at 0x020 and the ID 0x5442_5302 to the final, as a functional ECO on the final's
released routed database (the plan, section ECO 1). This record gives the trials that shaped the ECO stage,
the figures that the sign-off command printed for it, and the paths into the snapshot and copy flops before
and after. The release run of 1.1 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 96d897b,
runs/signoff_release_1_1.rst) signed the ECO level off: SIGNOFF PASS, 29 checks, among them frozen (5 of 5
kept, an empty except list), goals (10 of 10: cells_added 351, cells_removed 0, cells_moved 0, nets_rerouted
729, setup 43.8 ps, hold 6.09 ps), equiv (6 of 6, against the patched RTL's fresh synthesis), rtl (6 of 6),
mutants, crossings, slack, routing, DRC and IR drop. An earlier start of the same command at 4e981ab, which
differs only in documents, was stopped in its audits; the ECO's layout came out the same in both (final.def
SHA-256 2b5e1eea...).

The released database
---------------------

The ECO starts from the final's routed database as ``make`` rebuilds it from the released scripts. In every
run below that rebuild equalled the release run of 1.0.1: build/final/layout/final.def had the SHA-256
658e057e27216c00ef407e193d1a06f021560c9437dadbd591fdee751da2fe83, the same as that run's build folder, which
is kept on this machine (the release record itself gives no checksum). The base's rebuilt final.def equalled
its release copy too (44a7f791...). The synthesized netlist of the released RTL was unchanged as well
(87a97af5...).

Trials
------

Each trial ran ``make final-final_eco1`` with the scripts of its row; figures are the flow's, on extracted
wires, unless a row says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - what changed
     - result
   * - 1
     - New held and copy flops on one new BUFx4 on each gate's output net; the new gate's registers straight
       on its output
     - After incremental routing: setup -40.4 ps, hold -197.8 ps (2,900 ps of negative hold in all). The
       worst hold ends were scan links into the new flops, whose clock came later than their neighbours'.
       The parasitics reader also took nets that shared a name with a cell for cells (STA-1652), so nets
       got a prefix of their own
   * - 2
     - New held and copy flops on a new buffer beside each gate's leaf buffers, with their master; the new
       gate on its sibling's leaf net
     - After routing: setup -109.4 ps, hold -139.4 ps. The released ECO repair reached hold 6.09 ps with
       25 cells, but setup -0.35 ps on the new count's carry chain (fill_stall_count[0] to [31], 20 levels of
       synthesis's sizes, 115 ps from clock to output in an SDFHx1). Frozen check on this layout: 5 of 5
       kept; cells_added 371, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 884
   * - 3
     - Setup repair of the new logic on placement estimates before routing, released cells and nets
       dont_touch
     - -2.6 ps after the repair: the count's flops were not sized
   * - 4
     - The count's flops at the x3 size and the new scan flops free for sizing in that repair
     - The repair moved two released cells by one site (an OA332 and a queue flop); the stage stopped, as it
       must when a released cell moves
   * - 5
     - Released cells that the repair moved go back, and legalization moves the new cells instead
     - Setup 40.9 ps after routing, 43.5 ps at the end; hold 6.09 ps; 22 hold cells from the ECO repair.
       The own checks then failed skew (166.9 ps against 80 at SS): the new gate's two buffers made its
       registers 110 ps later than the rest, since its sibling has one buffer below it, not two. The
       floorplan check failed on the routed DEF: the chain list had lost its indent, and the check's
       utilization and layer items are written for a placed DEF
   * - 6
     - As many buffers below the new gate as below its sibling; the gate placed beside its sibling; the chain
       list indented; the floorplan check given the placed DEF for utilization and M1 for pin access on a
       routed DEF
     - Skew 71.5 ps at SS (the new count's flops latest, at 483 ps, 70 um from their gate): passed, but the
       spread had grown from 39.6 ps
   * - 7
     - New registers placed first beside their released counterparts (the same bit of the stall counter and
       of its held and copied words); the new cell list taken again after the repair, which may remove
       buffers
     - After routing: setup 40.4 ps, hold -13.9 ps; the released ECO repair added 4 hold cells, and the
       final stage read setup 40.4 ps and hold 6.09 ps. The chains took the new flops at 81 places (longest
       685 flops, 721 before). The clk_core spread was 39.6 ps at the slow corner in the final stage's report,
       as in the released final, and the own skew check read 37.7 ps (SS), 28.7 ps (TT) and 25.4 ps (FF), the
       released figures. The floorplan check passed. On trial 5's netlist, whose logic trial 7 keeps,
       sign-off's equiv, rtl and crossings passed (``signoff run --only equiv,rtl,crossings``, 134 to 161 s).
       The release run of 1.1 builds this trial's scripts

Specification, model and bench
------------------------------

The interface gives FILL_STALL_COUNT, the ID of each revision and the new cases where requests meet. The
patches in eco/eco1/ change copies of the RTL, the reference model and the bench; the locked files stay as
they are. The bench was written from the specification and the plan, not from the RTL patch.

``make eco1-src sim-final_eco1`` ran the 21 runs of the patched list, and all passed (2.0 s of runs). The nine
new runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - checks
   * - ``+test=fill_stall_queue +seed=13``
     - the array holds both halves and the queue fills; the count exactly against the bench's own, 4 trials
   * - ``+test=fill_stall_closed +seed=14``
     - the sequencer takes nothing, so a closed phase waits; exact, 4 trials
   * - ``+test=fill_stall_masked +seed=15``
     - masked beats drain at half rate; exact, 3 trials
   * - ``+test=fill_stall_enable +seed=16``
     - counting off over two kinds of stall, then on again; three switches during a stall
   * - ``+test=fill_stall_clear +seed=17``
     - a clear while both ports stall; FILL_STALL_COUNT and STALL_COUNT agree within 2, 4 trials
   * - ``+test=fill_stall_map +seed=18``
     - 0x020 exact and unlike every other register; ERROR at 0x024 to 0x03C and at aliases up to 0xFE0, and for
       other sizes and unaligned offsets; writes to 0x020 and the ID ignored with OKAY; ID 0x5442_5302
   * - ``+test=fill_stall_in_reset +seed=19``
     - reads and a write of 0x020 while the core side counts as in reset answer ERROR while ID and CONFIG
       answer; the count restarts from 0
   * - ``+test=fill_stall_core_reset +seed=20 ...``
     - a core reset alone in stalling traffic, 6 trials
   * - ``+test=fill_stall_fabric_reset +seed=21 ...``
     - a fabric reset alone; the count keeps the stalls from before it, 6 trials

Sign-off takes at most twelve runs, so the ECO level's bench is the twelve released runs, which the patched
bench ends with fill stall steps: background reads include 0x020, every run ends with a read of all four
counters, ``workload`` checks FILL_STALL_COUNT exactly (7 stall cycles), and ``masked``, ``runahead``,
``ahb`` and ``resets`` end with new steps (masked stalls, closed and queue stalls, the map, the controls and
the reads in reset, both resets alone). The workload still gives 140.81 GB/s each way and a read latency of 5
cycles. The new bench fails on the released RTL, on the ID and on 0x020.

Mutants on the patched RTL (``signoff run --only lock,design,bench,mutants`` at the patches of e86a93b, before
the release run): 30 of 30 caught with one set aside by rule, and 19 of 20 in control logic. The release run
of 1.1 at 96d897b, like CI's mutants check, caught 30 of 30 and 19 of 20 with the same survivor; it noted 17
mutants set aside by rule and redrawn (each changes only a RAM's idle pins, unused reads or order of words, or
scan mode). Two mutants landed
in the counter (its clear condition stuck at 1, one increment bit stuck at 0) and one in the refuse decode,
all caught. The survivor is the half-1 SRAM clock gate held open, the survivor of the release records. A
second draw of 30 (another seed, scratch configuration) caught 27; its survivors lie in unchanged logic: the
SRAM gate held open through its test pin, one bit of the masked-write merge that an unmasked beat never
shows, and two inversions of the snapshot handshake, after which copies only come fresher.

Weaknesses, found by reasoning or by probes and not mended:

- No run takes the count past 5,138, so bits 13 to 31 of the counter, of its held word and of its copy are
  never 1, and a stuck-at-0 there would survive.
- The released model wants ERROR exactly three ``clk_fabric`` periods after ``rst_core_n`` falls; when the
  fall lands on a fabric edge the design answers one edge later. The new in-reset run moves the fall off the
  edge; the released runs reset at random times and can meet it, rarely.
- Nothing checks that the counters of one copy agree with each other, since two register reads always see
  two copies.
- A background read of the released bench can still start just after its polling is stopped.

The release run's ECO
---------------------

The release run of 1.1 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 96d897b) built the final
with ECO 1 with trial 7's scripts, and the result equalled trial 7's, figure for figure (the stopped run at
4e981ab gave the same final.def):

- ECO stage: 269 cells from the listing (98 flops, one clock gate, 170 cells of logic), 73 gates made by the
  stage (64 for the read data and one for their select, five for the ID, three for the range decode), three
  clock buffers, and two more cells from the setup repair, which also took out one buffer of the copied
  logic; 507 nets routed again, no router violation; 98 scan flops
  stitched at 81 places, longest chain 685 flops. After routing: setup 40.4 ps, hold -13.9 ps.
- Released ECO repair (flow/eco.tcl with flow/eco1_hooks.tcl): 4 hold cells, 8 nets routed again; setup
  40.4 ps, hold 6.09 ps. Final stage: no pin over the slew target, no router violation; setup 40.4 ps, hold
  6.09 ps; clk_core arrival spread 39.6 ps at the slow corner; bank local skew 24.7 ps.
- Against the released final's DEF (a comparison of the two DEFs' components): 351 cells added (98 scan
  flops, one clock gate, three clock buffers, 242 cells of logic, 4 hold cells, 3 repair cells), none removed,
  none given another master, none moved; the fill cells went from 100,182 to 99,988. The final's 3,271 hold
  cells of release 1.0.1 are all kept, so the final with ECO 1 holds 3,275.
- Own checks, 7 of 7: scan shift through all 40 chains with every new flop (26,315 flops), the four-state
  start, SLVT 1.19% (1.15% in the final), gated flops 99.50%, idle ratio 2.65% at SS and 1.72% at TT, clk_core
  skew 37.7, 28.7 and 25.4 ps at SS, TT and FF (the final's figures), and the floorplan check with the chains
  traced in the routed netlist.
- Pins, macros and M8/M9 straps of the base against the final with ECO 1: no difference. Read-back of the
  hand-off views: 2,357 ports within 2.80 ps at SS and 2.06 ps at FF.

The control region
------------------

.. image:: ../doc/images/eco1_control_region.png
   :alt: The channel beside bank 0 in the final with ECO 1, the added cells in green

The channel beside bank 0, where the snapshot and copy logic sits, in the final with ECO 1 (``make
images-eco1``, flow/images_eco1.tcl; the picture is renewed with each release, and this one is of the layout
of 62e4eba, the third release run of 1.2, with 344 cells added by the ECO stage). The added cells are green and
the released cells outlined; SRAM macros lie either side of the channel. In release 1.1 (4e981ab, equal to
96d897b) the picture's box spanned most of the 351 added cells, which gather where the
released counters and snapshot words sit, since the stage places each new register beside its released
counterpart first (trial 7).

Paths into the snapshot and copy flops, before and after
--------------------------------------------------------

From sign-off's endpoint slacks of the release run of 1.1 at 96d897b, which equal those of the stopped run at
4e981ab (timing/MODE/CORNER/sta.tsv of the final's and the ECO level's runs; the final there is release
1.0.1's layout), and the flow's slacks on the ECO layout (``make eco1-endpoints-final_eco1`` on the build of
the run at 4e981ab, whose ECO final.def equals that of 96d897b), by ``python3 scripts/eco1_endpoints.py``; the
functional mode is shown, and scan shift gave the same hold figures::

    Worst paths into the released snapshot and copy bits, sign-off, ps
      held, released bits 0-128    func  FF hold  before     28.6 from u_cdc.g_counter[0].value[19]$_SDFF_PP0_/QN
                                                  after      29.1 from u_cdc.g_counter[0].value[19]$_SDFF_PP0_/QN
      held, released bits 0-128    func  FF setup before    694.3 from u_fill_ctrl.beats_q[4]$_SDFF_PP0_/QN
                                                  after     694.6 from u_fill_ctrl.beats_q[4]$_SDFF_PP0_/QN
      held, released bits 0-128    func  SS hold  before     70.4 from u_cdc.g_counter[0].value[19]$_SDFF_PP0_/QN
                                                  after      71.6 from u_cdc.g_counter[0].value[19]$_SDFF_PP0_/QN
      held, released bits 0-128    func  SS setup before    485.2 from u_fill_ctrl.beats_q[4]$_SDFF_PP0_/QN
                                                  after     485.6 from u_fill_ctrl.beats_q[4]$_SDFF_PP0_/QN
      held, released bits 0-128    func  TT hold  before     45.0 from u_cdc.g_counter[0].value[19]$_SDFF_PP0_/QN
                                                  after      45.7 from u_cdc.g_counter[0].value[19]$_SDFF_PP0_/QN
      held, released bits 0-128    func  TT setup before    618.8 from u_fill_ctrl.beats_q[4]$_SDFF_PP0_/QN
                                                  after     619.1 from u_fill_ctrl.beats_q[4]$_SDFF_PP0_/QN
      copy, released bits 0-128    func  FF hold  no hold check (between the clocks only a maximum delay is timed)
      copy, released bits 0-128    func  FF setup before   1578.3 from u_cdc.snap_held[104]$_DFF_P_/QN
                                                  after    1572.9 from u_cdc.snap_held[109]$_DFF_P_/QN
      copy, released bits 0-128    func  SS hold  no hold check (between the clocks only a maximum delay is timed)
      copy, released bits 0-128    func  SS setup before   1470.0 from u_cdc.snap_held[104]$_DFF_P_/QN
                                                  after    1459.2 from u_cdc.snap_held[109]$_DFF_P_/QN
      copy, released bits 0-128    func  TT hold  no hold check (between the clocks only a maximum delay is timed)
      copy, released bits 0-128    func  TT setup before   1540.7 from u_cdc.snap_held[104]$_DFF_P_/QN
                                                  after    1533.4 from u_cdc.snap_held[109]$_DFF_P_/QN
    
    New endpoints: the flow's hold (both corners) and sign-off's (worst of its corners), ps
      held, new bits 129-160        32 ends, flow    22.6; sign-off func FF 22.6, func SS 41.7, func TT 29.8, shift FF 22.6, shift SS 41.7, shift TT 29.8
      copy, new bits 129-160        32 ends, flow     inf; sign-off: no hold check (between the clocks only a maximum delay is timed)
      fill stall count              32 ends, flow    43.2; sign-off func FF 43.3, func SS 93.3, func TT 63.0, shift FF 43.3, shift SS 93.3, shift TT 63.0
      fill stall event               1 ends, flow    28.2; sign-off func FF 28.2, func SS 67.6, func TT 44.3, shift FF 28.2, shift SS 67.6, shift TT 44.3
      fill stall gate enable         1 ends, flow   129.6; sign-off func FF 129.6, func SS 280.1, func TT 184.9, shift FF 129.6, shift SS 280.1, shift TT 184.9
      data phase index bit 3         1 ends, flow    15.1; sign-off func FF 23.2, func SS 61.5, func TT 34.2, shift FF 23.2, shift SS 61.5, shift TT 34.2

The released held bits kept their hold (28.6 ps before, 29.1 ps after, at FF) and setup; the released copy
bits lost 10.8 ps of their 1,470 ps of setup at SS. On the new ends the flow's hold and sign-off's agree
within 0.1 ps, except the new index bit (15.1 ps in the flow, 23.2 ps in sign-off), where the flow counts
both corners' worst.
