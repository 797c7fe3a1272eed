Intrados-TBS plan
=================

Intrados-TBS is a double-buffered activation tile buffer that sits beside a tensor core of a training
accelerator, which carries 128 of them. A DMA engine fills one half of the buffer over a 1024-bit fill port
while the tensor array reads the other half over the read port, one 1024-bit row or word column per request.
The core sequencer hands the halves back and forth with tokens, and a 32-bit AHB-Lite slave on its own clock
gives status, counters and error bits. The block runs at 1.1 GHz (``clk_core``, 909.1 ps) in ASAP7 and is
built flat, as one level, around 16 SRAM macros and, in the final, about 52,000 standard cells, the size
that the requirements set. The counts that synthesis reached are given under RTL freeze.

What the block does at its ports and registers is specified in the Intrados-TBS interface. This plan explains
how it is built and derives its main sizes and margins. Cycle n is the ``clk_core`` cycle that starts at edge
n, as in the interface, so a register loaded at edge n+1 is visible in cycle n+1.

Revisions
---------

There are two revisions, built from the same RTL and chosen by the file list, which compiles a revision
package with masked fills off (``base``) or on (``final``). The base goes to first customer samples. The final
adds partial-row fills with a 128-bit byte mask, done as read-modify-write because the macros have no write
mask. Both revisions have the same ports, and the final must land in the base's outline with every macro and
pin where it was, so the outline, the queue depth and the scan chain count are all set from the final.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module
     - ``intrados_tbs``
   * - revisions
     - ``base`` and ``final``
   * - design descriptions
     - ``designs/tbs_base.json``, ``designs/tbs_final.json``
   * - sign-off configurations
     - ``signoff/tbs_base.toml``, ``signoff/tbs_final.toml``, each with its limits file
   * - modes
     - ``func``, and ``shift`` (both clocks at 10 ns, ``scan_en`` and ``test_mode`` high)
   * - sizing parameter
     - ``FILL_QUEUE_DEPTH``, 8 to 32, frozen at 18 (planned 16)

Storage and the diagonal skew
-----------------------------

Each half is eight ``fakeram_256x128`` macros, one a bank, so a half holds 256 rows of 1024 bits (32 KB).
Word j of row r is stored in bank (j + r) mod 8 at address r. A row write then puts one word in every bank at
the same address, and a word-column read (word j of rows 8g to 8g+7) finds its eight words in eight different
banks, so both take one SRAM cycle.

The write crossbar rotates the row by r mod 8 words before it enters the queue, so each bank slice of the
queue holds exactly the word that its bank will store. On the read side each bank computes its own address.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - access
     - address in bank b
     - output slot k comes from bank
   * - row r
     - r
     - (k + r) mod 8
   * - column, g and j
     - 8g + ((b - j) mod 8)
     - (k + j) mod 8

For example, the column read of word 3 in row group 3 (``rd_req_addr`` = 8'h1B) reads bank 0 at address 29,
which holds word 3 of row 29 because (3 + 29) mod 8 = 0, and the de-skew crossbar puts it in slot 5.

Read path
---------

A read has five stages and reaches the port in cycle n+5, one cycle inside the 6-cycle limit. We
keep that spare cycle for wire travel in case placement asks for it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - cycle
     - register
     - work in the cycle
   * - n
     - (port)
     - ``rd_req_ready`` comes from the registered blocked bit of ``rd_req_half``, and the request is sampled
       at edge n+1
   * - n+1
     - request register
     - every bank computes its address from the mode, g and j
   * - n+2
     - macro input register
     - address and enable wait beside the macro of the selected half, which captures them at edge n+3
   * - n+3
     - (SRAM)
     - the macro drives its data, and the half-select picks the half
   * - n+4
     - bank read register
     - the de-skew crossbar rotates by r (row mode) or j (column mode), three mux levels over up to 150 um
   * - n+5
     - output register
     - ``rd_rsp_valid`` and ``rd_rsp_data`` are at the port

The read takes its half's SRAM slot at edge n+3. Responses have no backpressure, so the valid pipeline in
``tbs_read_ctrl`` simply follows the data.

Fill path
---------

A beat accepted in cycle a is registered by the fill input stage at edge a+1. In cycle a+1 it gets its half
(the fill pointer) and its phase tag, is counted in the scoreboard, and is rotated, mask included, into bank
order. It is written into the queue at edge a+2, so it can issue from cycle a+2 at the earliest if it is at
the head.

The queue issues at most one beat a cycle, in order. The head issues in cycle i when all of these hold:

* its tag equals ``accept_tag`` of its half (otherwise the beat is held for a return),
* no read of its half was accepted in cycle i-1, because that read owns slot i+2,
* no masked beat issued in cycle i-1, because that beat writes at edge i+2.

An unmasked beat issued in cycle i loads the bank write registers at edge i+1 and is written at edge i+2, so
the earliest write of a beat accepted in cycle a is at edge a+4. A masked beat reads its row at edge i+2, each
bank merges its own bytes with its own macro output in cycle i+2, and the merged word is written at edge i+3.
Nothing issues in cycle i+1, so masked fills run at one beat every two cycles. The base has no merge logic
and treats every beat as unmasked.

Beats of a closed phase issue into their half even while it is READING, since reads of that half stay blocked
until the last of them has been written. Such a beat never competes with a read for a slot.

Ownership and tokens
--------------------

Each half is FILLING, OFFERED or READING. The interface gives the rules that the ports see. Here we describe
the state behind them.

Phases and tags
~~~~~~~~~~~~~~~

A phase is the run of beats between two last flags. The DMA may run ahead of the array, so a half can have
two phases in the queue at once, the closed phase that is draining into it and the next phase, which waits
until the array returns the half. Every beat carries its half and a one-bit phase tag to tell these apart.
The token unit keeps this state:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - state
     - meaning
   * - ``fill_tag[h]``
     - tag given to new beats of half h, flipped when a phase of h closes
   * - ``accept_tag[h]``
     - tag of the beats that may be written into h now, flipped when a return of h takes effect
   * - ``pending[h]``
     - h has a closed phase that has not been offered
   * - ``ret_pend[h]``
     - a return of h has been accepted but has not taken effect
   * - ``fill_ptr``, ``offer_ptr``
     - half of the next beat, half of the next offer
   * - ``tile[h]``
     - tile id of the last beat of the closed phase of h

A one-bit tag is only enough if a half never has more than two phases queued. ``fill_ready`` therefore drops
while the half that the next beat would enter has a closed phase that has not been offered, whether that
close is already in ``pending`` or still in the input stage. The third phase of a half cannot start until
the second is offered, which needs the return of the first.

Scoreboard and the blocked bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard has four counters, cnt[h][t], the beats of half h with tag t that have been accepted but not
yet issued. The one selected by ``accept_tag[h]`` counts the closed phase still to be written (cnt_cur), the
other counts held beats. A counter is raised at the end of the input stage and lowered at the end of the
issue cycle.

The hand-over is early. A half can be offered and taken while beats of its closed phase are still queued.
Reads of it must then wait until those beats are written, and ``rd_req_ready`` has to say so in the
request's own cycle, because the array cannot absorb a stall that arrives a cycle late. We therefore register
one blocked bit per half, computed from the next state (this cycle's take, return and issue included). The
port logic is only a 2:1 selection by ``rd_req_half`` and an AND with the core reset. The blocked bit of half h
is clear when, after this cycle, h is READING, has no return pending, and has cnt_cur[h] at 0 (or at 1 under
the early clear below).

Early clear
~~~~~~~~~~~

If the blocked bit cleared only when cnt_cur reached 0, every hand-over would lose one SRAM slot. The early
clear opens the half one cycle sooner, when the last closed-phase beat is certain to issue in the next cycle.
That is the case when the next head is that beat, it is unmasked, and no masked beat issues in the current
cycle. Reads of the half are blocked, so nothing else can stop it.

Take half 0 with its last closed-phase beat issuing in cycle 20:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SRAM edge of half 0
     - blocked bit cleared after the issue
     - early clear
   * - 22
     - last beat written
     - last beat written
   * - 23
     - free
     - first read (accepted in cycle 20)
   * - 24
     - first read (accepted in cycle 21)
     - second read

Without the early clear the read rate over tiles of L rows falls to L/(L+1) of full rate, 140.25 GB/s at
256 rows instead of 140.8. With it, the read accepted in cycle 20 takes edge 23, one edge after the write, and
no slot is lost. A masked last beat gets no early clear. It holds edges 22 and 23 itself, and the first read,
accepted in cycle 21, takes edge 24, so no slot is lost there either.

Offers in fill order
~~~~~~~~~~~~~~~~~~~~

``offer_ptr`` names the half whose closed phase is offered next, and it flips at every take. A phase is
offered when ``offer_ptr`` points at its half and that half has it pending and is FILLING, which means
that the previous content has been returned. Offers therefore alternate, and phases reach the array in the order they were filled.

The order matters when the sequencer returns the halves the other way round. Say phases A1 (half 0) and B1
(half 1) are taken, and A2 and B2 are queued behind them as held beats. If half 1 comes back first, B2 is not
offered, because its beats sit in the queue behind A2's held beats, which wait for half 0. Offering B2 at
that point would hand the array a half whose reads stay blocked for as long as it keeps half 0.

Returns
~~~~~~~

A return of a READING half with nothing left to write takes effect at the end of its cycle. The half becomes
FILLING and ``accept_tag`` flips, so its held beats may issue. The first of them waits for the slot rule
above, so it writes on the edge after the last read accepted before the return. For a return in cycle 30
with a read of the half accepted in the same cycle, the read takes edge 33, the first held beat cannot issue
in cycle 31, and it issues in cycle 32 and writes at edge 34.

A return can also arrive while beats of the closed phase are still queued, since the half may be taken
early. It is then kept in ``ret_pend`` and takes effect at the end of the cycle in which cnt_cur reaches 0.
Reads stay blocked meanwhile. Flipping the tag at once would make the remaining beats of the old phase look
like held beats of the next one, and they would later be written over it.

A return of a half that is FILLING or OFFERED, or that already has a return pending, is ignored and sets its
ERROR bit, judged on the state at the start of the cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``intrados_tbs``
     - top level, same ports in both revisions
   * - ``tbs_fill_in``
     - fill input register, half and tag assignment, scoreboard count, and the diagonal-skew write crossbar
       that rotates the row and its mask by r mod 8
   * - ``tbs_fill_queue``
     - the fill queue, ``FILL_QUEUE_DEPTH`` entries in flops, a 128-bit slice (and 16 mask bits in the final)
       for each bank beside that bank, and a common part with row, half, tag and masked flag
   * - ``tbs_fill_ctrl``
     - issue of the queue head by tag and slot, and read-modify-write sequencing
   * - ``tbs_bank`` (8)
     - address generator, macro input registers for both halves, write-data register, masked-fill merge,
       half-select and read register, and the bank's two macros
   * - ``tbs_read_ctrl``
     - ``rd_req_ready``, request register, response valid pipeline, last read slot of each half
   * - ``tbs_read_xbar``
     - de-skew crossbar and output register
   * - ``tbs_token``
     - half states, fill and offer pointers, tags, pending phases and pending returns
   * - ``tbs_scoreboard``
     - the four beat counters and the registered ready bits
   * - ``tbs_ahb_regs``
     - AHB-Lite slave and register file on ``clk_fabric``
   * - ``tbs_cdc``
     - fill, read and stall counters, status and counter snapshots to ``clk_fabric``, control and error
       toggles between the clocks
   * - ``tbs_sram_256x128``
     - wrapper of ``fakeram_256x128``
   * - ``tbs_clock_gate``
     - wrapper of the integrated clock gate
   * - ``tbs_sync``
     - two-flop synchronizer
   * - ``tbs_reset_sync``
     - reset synchronizer

The macro's shipped behavioral model ORs a write into the old word, so we simulate the wrapper against our
own model of the macro.

Resets
------

Each reset pin (``rst_core_n``, ``rst_fabric_n``) goes through its own ``tbs_reset_sync``, two non-scan flops
with an asynchronous clear. The synchronized reset asserts at once, without a clock, and releases after two
edges of its own clock. ``test_mode`` bypasses it with the raw pin. ASAP7's scan flops have no reset pin, so
every other flop takes the synchronized reset synchronously, and every clock-gate enable is forced on while
its domain is in reset so that gated flops see the edges that clear them. Every ready and valid output is
ANDed with its domain's synchronized reset, so a port drops at once and accepts nothing while the logic
behind it is in reset. SRAM contents, held crossing data and the queue entries' contents (row, flags, data and
mask) are never reset. An entry is read only after a write, and the queue's pointers, valid bits and count are
reset, so its content before that write cannot be seen.

Each domain also sees the other domain's reset through a clocked ``tbs_sync``, for assertion as well as
release. Both sides of every toggle handshake are cleared while either domain is in reset. A toggle crosses
through three flops (the two-flop ``tbs_sync`` and one more stage for edge detection), and edge detection is
blocked while the other domain's reset is seen. An asynchronously asserted reset could otherwise make a toggle
change at an arbitrary point of the other clock and be taken for a transfer.

The minimum reset length must cover the longest chain of events that clears a crossing. The other domain has
to see the reset, clear its side of each handshake, and that cleared value has to flush through the three
stages back into the resetting domain. An asynchronous change needs up to one period to reach the first edge,
so a two-flop synchronizer takes up to three periods of its clock and a three-stage pipeline up to four.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step
     - ``rst_core_n``
     - ``rst_fabric_n``
   * - other domain sees the reset (``tbs_sync``)
     - 3 x 1666.7 ps = 5.00 ns
     - 3 x 909.1 ps = 2.73 ns
   * - other domain clears its side
     - 1 x 1666.7 ps = 1.67 ns
     - 1 x 909.1 ps = 0.91 ns
   * - cleared toggles flush through three stages
     - 4 x 909.1 ps = 3.64 ns
     - 4 x 1666.7 ps = 6.67 ns
   * - total
     - 10.3 ns
     - 10.3 ns

The own synchronizer asserts at once and its logic clears at the next own edge, in parallel with the first
step. Both resets need about 10.3 ns, or 6.2 periods of ``clk_fabric``. We specify 8 periods of ``clk_fabric``
(13.3 ns, which is also more than 8 periods of ``clk_core``) for either reset, with both clocks running, which
leaves about 3 ns for clock-tree insertion differences and a slow edge. The interface, section Resets, states
the rule.

Clocks and gating
-----------------

``clk_core`` enters at the middle of the east edge and is distributed from the centre of the die. The tree
must hold 80 ps of skew over every sink, SRAM clock pins included, with gated and free branches balanced.
``clk_fabric`` (1666.7 ps, asynchronous) clocks only the AHB register file and its side of the crossings.

Idle power must stay within 15% of full load, so whole groups are gated near the root:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - gated group
   * - root
     - fill side (input stage, write crossbar, queue writes)
   * - root
     - read side
   * - root
     - SRAM clocks of half 0, SRAM clocks of half 1
   * - leaf
     - every queue entry, with four gates in each bank slice (one for each 32-bit group of the word and its
       mask bits) and one for the entry's row and flags, all opened by the write to that entry
   * - leaf
     - bank write-data and macro input registers, bank read registers
   * - leaf
     - output register

Each bank's macro input and write-data registers hang on the same branch as its two macros' clocks, with a
local skew target of about 15 ps. The macro's 50 ps hold otherwise meets the full 80 ps of skew between
branches, which would need two or three delay cells on every macro input (see SRAM hold below). The released
layouts miss that target. Their final stage measured 25.5 ps of bank local skew on the final and 30.0 ps on
the base, and the hold repair pads the macro inputs for the rest (``make signoff`` at 5e03347; 36.2 and 39.4 ps
in release 1.0). The whole ``clk_core`` tree stayed within the 80 ps (own skew check in the same run).

The slice gates are split by bit group because of scan. A slice's bits lie along its bank's channel in
pin order, and bit i of all 18 entries sits together, since those flops share their write data and their
head multiplexer. Chains stitched by placement therefore link flops of different entries at almost every
step. With one gate for a whole slice, each entry's gated branch spanned the channel and the branches of two
entries parted near the root of the fill side. The 5% derates on about 250 ps of parted latency then cost 15
to 35 ps of hold at the fast corner on every such link. The final's layout of 7c1467a needed 4,893 hold cells
on them (runs/clock_gate_split.rst). A gate for each 32-bit group keeps its 36 flops (32 in the base) in one
stretch of the channel, the 18 gates of one group stand together under one or two buffers of the fill-side
tree, and the parted part of a link shrinks to the gate and its short branch. In the first tree stage of the
split final (f01c33f) the 18 gates of a group lay within about 10 um and hung on 2.6 tree buffers on average.
With the released flow (08b2e96, as built at 71e2c4a) these links carry 567 hold cells in the final and 852 in
the base (runs/clock_gate_split.rst). The split adds 432 gates (18 entries, 8 slices, 3 more gates each), about
130 um2 by estimate, and moves no flop off a gate. The root fill gate is open while the input stage or the
queue head holds a beat, beats waiting for a return included, and the added gate clock pins then cost about
2.5 fJ each a cycle, about 1.2 mW at full fill rate (both estimates). With the queue empty the root gate is
shut, so idle power should not change. The idle check on the final's layout of 71e2c4a gives 2.51% of the
workload's standard-cell power at SS and 1.50% at TT (``make check-idle-final`` at 88ba9e0), against 2.65% and
1.53% on the layout of 7c1467a (runs/own_checks.rst).

At least 90% of flops must be behind a gate. By the estimates below only the control, counters, AHB and
crossing flops (about 700) run free, so the gated share comes out near 97%. Fewer run free in the layouts of
71e2c4a, 129 in the final and 127 in the base, so 99.51% and 99.46% of flops are gated
(``make check-gated-final`` and ``check-gated-base`` at 88ba9e0).

Test
----

Every flop except the four reset synchronizer flops is scanned (full scan). Chains stay within one clock
domain, invert through ``SDFH`` (QN output only), and are stitched by placement after a first global placement.
In ``shift``, ``scan_en`` opens every clock gate and ``test_mode`` bypasses the reset synchronizers. In
capture (``scan_en`` low, ``test_mode`` high) the gates follow their enables as in ``func``, and the
synchronizers stay bypassed, so each reset pin acts directly on its domain and the ports leave reset two
edges sooner than in ``func`` (interface, section Resets).

The chain count K is 40 in both revisions, so ``scan_in`` and ``scan_out`` are the same ports. It was fixed
from the final's flop count with margin. By the estimate below, about 27,400 flops at the expected depth need
at least 34 chains of 800 in the core domain, and one more chain holds the fabric domain's few hundred flops.
With 40 the core chains hold about 700 flops each. The limit of 800 a chain holds up to a queue depth of 22 in
the final. A deeper queue would need more chains, which the ports cannot give, so the first synthesis must stay
at or below 22. The base uses the same 40 chains, shorter. In the layouts of 71e2c4a the final's chains hold
26,217 flops, 668 or 669 on each core chain, and the base's 23,621, at most 602, with 162 ``clk_fabric`` flops
on chain 39 in both (placement stage of ``make signoff`` at 71e2c4a).

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, set at RTL freeze so that the final netlist starts
placement at 47% utilization. Utilization here is the standard-cell area after scan insertion (taps and fill
excluded) over the core area less the macros and their 2 um halos. The estimate below gives about 305 x 190 um.
The base reads the final's outline back, so macros and pins stay put, and starts sparser, at 42.15% in the
released layouts (see RTL freeze).

The die is only tall enough for two macros a column, so the macros stand in eight columns, one a bank, with
the half-0 macro above the half-1 macro. Banks 0 to 3 form the west group with their pins facing east, banks
4 to 7 the east group with pins facing west. Each column's pin side has a channel of 12 to 14 um with the
bank logic and the bank's queue slice. These channels are the densest part of the die, at about 60% by the
estimate below, since the queue slices are most of the cell area.

The macro's pins run from the read outputs at the bottom, through the write inputs, to address and control at
the top. With both macros of a column stacked the same way, every bit's two pins are 84 um apart. Flipping the
half-1 macro top to bottom brings the read outputs of both halves together at the middle of the column, where
the half-select and read register go, but moves the write inputs further apart. Flipping the half-0 macro
instead would put a read bit's two outputs up to 172 um apart and use about 90% of the channel's vertical
tracks, so it is not considered. Both macros of a column stand the same way in the released floorplan. That
keeps the write pins in bit order along the column, which the split slice gates rely on (Clocks and gating),
and both revisions of 71e2c4a route with no violation (build/REV/layout/final.log of ``make signoff``).

The 35 um region between the groups is kept sparse (about 35% by estimate), because the crossbars and the
converging port wires need its tracks. From north to south it holds the fill input stage and write crossbar
under the fill pins, the control (tokens, scoreboard, fill and read control, AHB and crossings), and the read
crossbar and output register above the read pins. The crossbars' 128-bit buses to each bank cross the inner
macro columns on M6, the only free horizontal layer over a macro. By estimate the innermost column carries
about 1,100 of its 2,900 M6 tracks.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - north
     - fill port, in word order over the middle part of the edge
   * - south
     - read request and response, in word order over the middle part of the edge
   * - west
     - tokens and AHB-Lite with ``clk_fabric`` and ``rst_fabric_n``, at the middle. Their wires cross the
       west group to the control region, buffered in the channels
   * - east
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The power grid uses M1 and M2 rails, M5 and M7 vertical straps, M6 horizontal straps kept sparse over the
macro columns, and M8 and M9 for power alone, with the block's supply pins on M9. The SRAM power pins are on
M4 and are reached from the M5 straps. Static IR drop must stay within 3% a rail, with each macro counted at
5 mW when accessed every cycle. Signals are routed on M2 to M7.

Sizes and margins
-----------------

Figures in this section are estimates made before the first synthesis and placement, except under RTL
freeze, which gives what the runs measured. Those that rest on the macro's timing are marked, because the
macro has a typical view only, which we derate by 10% (clock-to-output 218 ps becomes 240 ps, setup and hold
50 ps become 55 ps).

Budgets
~~~~~~~

All at the slow corner (SS, 0.63 V, 100 C) with 909.1 ps, 27 ps setup uncertainty on ``clk_core``, 50 ps on
``clk_fabric``, and 5% OCV derate on top.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - path
     - arithmetic
     - left for logic and wire
   * - ``rd_req_half`` to ``rd_req_ready``, port to port
     - 909.1 - 320 - 320 - 27
     - 242 ps, for a 2:1 select, an AND and two buffers
   * - ``rd_req_*`` to request register
     - 909.1 - 320 - 27
     - 562 ps
   * - output register to ``rd_rsp_*``
     - 909.1 - 320 - 27
     - 562 ps
   * - ``fill_*`` to input register, ``fill_ready`` out
     - 909.1 - 455 - 27
     - 427 ps
   * - ``tok_*`` in and out
     - 909.1 - 365 - 27
     - 517 ps, with about 150 um of wire
   * - ``ahb_*`` in and out
     - 1666.7 - 750 - 50
     - 867 ps
   * - SRAM data to bank read register (estimate, typical macro)
     - 909.1 - 27 - 240
     - 642 ps, for the half-select, local wire and setup
   * - bank read register to output register
     - 909.1 - 27
     - 882 ps, for three mux levels and up to 150 um of wire

The tightest is the port-to-port ready path. A 64:1 selection there would need about 227 ps before wire,
which is why the ready bit is selected by the half alone.

Cells and flops
~~~~~~~~~~~~~~~

The queue dominates. An entry holds about 1,045 flops in the base (1,024 data bits, row, half, tag, masked
flag and the one-hot pointer bits, one head-pointer copy for each bank slice) and about 1,175 in the final,
which adds 128 mask bits. Its head multiplexer, an AND-OR of one-hot selects, costs about half a cell for
each bit of each entry. With D the depth:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - base
     - final
   * - queue flops
     - 1,045 D
     - 1,175 D
   * - queue head multiplexer
     - 520 D
     - 585 D
   * - other flops (in the base, input stage 1,041, banks 2,208, output 1,024, control and AHB 530)
     - 4,800
     - 5,080
   * - rotators (3,072 each) and half-select (1,024)
     - 7,170
     - 7,550
   * - masked-fill merge
     - 0
     - 1,020
   * - control, address generators, AHB, crossings
     - 3,000
     - 3,000
   * - hold cells at macro inputs (16 x 138)
     - 2,210
     - 2,210
   * - total
     - 17,180 + 1,565 D
     - 18,860 + 1,760 D

At the planned depth of 16 the base comes to about 42,200 cells and the final to about 47,000, so the final is
10 to 13% larger than the base, not the 8% first expected. One depth serves both revisions, so we choose it
from the final, nearest 52,000 cells. That is D = 19 (final about 52,300, base about 46,900, expected near
46,500). The queue depth is set at RTL freeze from the first synthesis of the final, and the cell counts of both
revisions are recorded then.

Outline
~~~~~~~

At D = 19 the final has about 27,400 flops at 0.36 um2 (9,900 um2) and 24,900 other cells at about 0.12 um2
(3,000 um2), about 12,900 um2, which we carry as 12,500 to 13,500 um2. The 16 macros cover 22,500 um2, or 29,200 um2 with their halos
(16 x 20.72 x 88 um). Taking the upper figure:

* cells at 47%: 13,500 / 0.47 = 28,700 um2,
* core area: 28,700 + 29,200 = 57,900 um2,
* at 1.6 to 1, height sqrt(57,900 / 1.6) = 190 um, width 305 um.

Across the width that leaves eight macro columns (134 um), eight channels of 13 um (104 um), the middle region
(35 um) and about 30 um for the halos on the back of each column and the core margin. A channel holds about
1,300 um2 of cells (its queue slice, bank registers, half-select, merge and hold cells) in 13 x 175 um, which
is the 60% quoted above. The middle region holds the remaining 2,400 um2 in 35 x 190 um, about 35%. The outline
is set at RTL freeze from the synthesized final netlist.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 1020017, and both revisions are laid out from it in one outline with the same
macro placement and pins. One change followed the freeze: commit f01c33f splits each queue slice's clock gate
into four (see Clocks and gating), to remove the hold cells that the scan links between entries needed. It
keeps the outline, macros and pins, and adds 432 gates, so the counts and utilizations below are those of the
split RTL.

The released layouts are those that ``make signoff`` built from a clean checkout at 5e03347, the release run
of 1.0.1 (runs/signoff_release_1_0_1.rst). Release 1.0 came from the same command at 4049892
(runs/signoff_release.rst). The layouts of 1.0.1 count the port budgets from sign-off's own reference
registers and buffer every input at its pin (runs/reference_registers.rst), so their placement, clock tree
and repairs differ from 1.0's, while the RTL, outline, macros, pins and straps are the same. Figures in this
plan that name 71e2c4a or 4049892 come from the same command at those commits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - frozen value
   * - queue depth
     - 18 (final 51,026 cells at synthesis, base 44,289, at the freeze; runs/synthesis_depth.rst). With the
       split gates and the synthesis settings of the layouts, the summary counts 52,582 and 46,034
       (``make synth-final`` and ``synth-base`` at f01c33f, and the same in ``make signoff`` at 71e2c4a)
   * - scan chains K
     - 40 in both revisions, at most 669 flops a chain in the final (``make signoff`` at 71e2c4a)
   * - die
     - 302.832 x 189.270 um (57,316 um2), core 55,210 um2 inside a 2.16 um margin
   * - cell area after scan insertion
     - final 12,808.4 um2, base 11,370.8 um2 (floorplan stage of ``make signoff`` at 71e2c4a), within the
       12,500 to 13,500 um2 carried for the final above
   * - utilization at the start of placement
     - final 47.09%, base 41.76% at the freeze (make floorplan-final and floorplan-base at commit 28280cb);
       final 47.48%, base 42.15% with the split gates (at f01c33f, and the same in ``make signoff`` at
       71e2c4a)

Two results depart from the requirements' estimates. The base starts placement at 42.15% rather than near
43%, and the reason is the size of the final. The final is about 14% larger than the base (52,582 against
46,034 cells in the synthesis summary with the split gates, and 15% at the freeze, 51,026 against 44,289),
where the requirements assumed about 8%. The difference is the masked fill. Every queue entry holds 128 mask
bits, 16 in each bank slice, so the 18 entries add 2,304 flops and their share of the head multiplexer. The
mask also passes through the input stage and the write crossbar, and each bank adds the read-modify-write
merge. The summaries show 2,596 more flops and 4,794 more logic cells in the final (2,596 and 4,671 at the
freeze). The table under Cells and flops put the difference at about 5,200 cells at D = 18, or 11%, so it
came out about 1,350 cells larger than estimated. Both revisions share the final's outline, so the base is
left sparser.

SRAM hold
~~~~~~~~~

At the fast corner a macro input needs its data to stay for the macro's hold (50 ps, 55 ps derated), the 15 ps
local skew and the 8 ps hold uncertainty, about 75 ps in all. The driving register and its short wire give
about 40 to 45 ps, so each of the 138 inputs of each macro needs about 30 ps of delay cells, one cell a pin or
2,208 in all (estimate, typical macro). With the registers on another branch the 80 ps tree skew would raise
this to about 100 ps, two or three cells a pin.

With the released flow (08b2e96, as built at 71e2c4a) the base carries 1,907 hold cells at SRAM inputs, close
to that estimate, and the final 286, since its merge logic between the write-data register and the macro gives
most of the delay (runs/clock_gate_split.rst).

Hold margins
~~~~~~~~~~~~

The layout keeps a hold margin at every stage. Hold repair aims at 5 ps at the clock tree and at global
routing, and the ECO pads every end still under 6 ps on wires that OpenROAD's extractor gives, with the
platform's rules and via resistances, as sign-off extracts them. The ECO also repairs setup to 25 ps, the
goal of 20 ps and 5 ps for the loads that the ECO levels add to released nets, and repairs a second time on
the wires of its own route when an end is still under a margin, since the repair's estimate of its new
cells' wires has missed the routed hold by up to 2 ps. On the router's own extraction the flow had
read hold into the base's SRAM inputs 6.7 ps better than sign-off (runs/hold_extraction.rst).

Each port budget counts from a reference register, the one nearest the mean clock arrival, which sign-off
picks anew at each corner in a session of that corner alone. The layout's sessions time the slow and fast
corners together, so from the clock tree on each stage has OpenROAD pick the register of each corner in a
session of its own (flow/references.tcl), and the constraints count the -max budgets from the slow corner's
pick and the -min budgets from the fast corner's. On the routed layouts these are the registers that sign-off
picks. Inputs that reach registers get 1 ps of hold margin beyond the 6 ps in the ECO, for what the two timers
still read differently at the ports. Release 1.0 counted from one register for both corners and gave those
inputs 20 ps, since the two picks' clock arrivals lay up to 4.9 ps apart (runs/reference_registers.rst).
Inputs with a path straight to an output port get none, since both ends of that path refer to the same
register and the margin would only cost setup (``rd_req_half`` into ``rd_req_ready``).

Hold repair may size a port's input buffer into a delay cell, which delays every branch behind the port. The
ECO gives such a stem its plain buffer back where a branch has less than 30 ps of setup slack, and repairs hold
on the branches again. On the layouts of release 1.0.1 no stem came near that floor (runs/reference_registers.rst).

The margins cost hold cells, most of them on the fill port inputs, where the 5% derates on about 250 ps of
clock latency outweigh the port's buffer and wire at the fast corner, and in the base on the SRAM inputs that
it writes straight from its registers (runs/clock_gate_split.rst, runs/cell_origin.rst). The released layouts
hold 3,271 in the final and 4,132 in the base (runs/signoff_release_1_0_1.rst), against a goal of fewer than
3,000 a revision.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each port moves 128 bytes every 909.1 ps, 140.8 GB/s, when the conditions in the interface, section
Conditions for full rate, hold. The read latency is 5 cycles (4.55 ns) against a limit of 6.

The queue depth is not among those conditions. It only limits how far the DMA can run ahead, and the hand-over
needs a lead of three beats when each offer is taken (beats accepted less reads accepted), far below the
smallest depth of 8. The lead does not help phases of unequal length. A single-ported half needs two accesses
a beat, so in a steady alternation of phases of L_A and L_B beats half A is busy 2 L_A of every L_A + L_B
cycles, and phases of 5 and 2 beats in turn give 98.6 GB/s (7 beats in 10 cycles), and 6, 2, 2, 2 give
105.5 GB/s (12 in 16). Phases of one beat must be returned in the cycle of their read. Returned in the next
cycle, the third phase of a half waits until the second is offered, and since ``fill_ready`` is registered
the block itself keeps the lead at two beats at each return, for 93.9 GB/s. The testbench gives the same rates (140.8 GB/s
both ways) and a read latency of 5 cycles with the RTL built at depths 8 and 32 as at 18, on both revisions
(``make depths`` at commit 88ba9e0, whose RTL and testbench are those of 71e2c4a). A depth of 3 would not do.
The lead then falls to 2 beats, and the final's hand-over runs fall to 139.8 GB/s and fail
(``make depths-final DEPTHS=3`` at the same commit).

ECO 1: fill stall counter
-------------------------

The base is at first samples, so the fill stall counter (FILL_STALL_COUNT at 0x020, ID 0x5442_5302 in the
Intrados-TBS interface) comes to the final drop only, as a functional ECO on the final's released routed
database. The base and the final keep their RTL, bench, constraints, flow scripts and sign-off configurations,
and ``make signoff`` still builds and signs them off as released. The ECO is a third build, the final with
ECO 1, whose hand-off views are the final drop's.

Sources
~~~~~~~

eco/eco1/ holds the change as patches that make applies to copies of the released RTL, model, bench and run
list under build/final_eco1/src (``make eco1-src``). In tbs_cdc a fourth counter stands apart from the three
others, with its own event flop and clock gate, fed by ``fill_valid && !fill_ready`` from the top. The held
and copied snapshot words grow by 32 bits at the top end, so bits 0 to 128 keep their indices, and the AHB
register index takes ``ahb_haddr[5:2]``. Every released register keeps its name and bit index, which the
equivalence and frozen checks need, since they match registers by name. The patched RTL is synthesized with
the released script, and that netlist is the ECO's reference for equivalence.

Building the ECO
~~~~~~~~~~~~~~~~

``make final-final_eco1`` rebuilds the final as released and then runs three stages on a copy of its routed
database:

- The ECO stage (flow/eco1.tcl). scripts/eco_cones.py compares the two synthesized netlists and lists the
  registers that only the patched one holds (98 flops and one clock gate), with every cell ahead of them back
  to a released register, a macro or a port. The stage copies those cells into the database and finds each
  boundary net by query: the released register's output, or a port's net behind its input buffer. Three
  functions change by new gates alone. Each ``ahb_hrdata`` bit gets an AND-OR gate between the released read
  mux and its output buffer, which selects the new copy word when the new index bit is set, and the ID's two
  low bits are mended at the same place. The released decode reads ``ahb_haddr[5]`` only in its check of
  offsets 0x020 and above, so its one load takes a gated copy that is low for a valid access at 0x020; the
  released decode then answers that offset as it does the ID's, and the new index bit tells them apart.
  Every released cell still drives a load.
- The new counter's gate hangs on the leaf net of its sibling gate on the ``clk_core`` tree, beside it, with
  as many buffers below it as the sibling has (one, of the sibling's master). The new held and copy flops hang
  on a new buffer beside
  the leaf buffers below the snapshot and copy gates, on the net that feeds those leaf buffers, so each
  released clock net gains one input pin and the new flops sit at the same depth as their released
  neighbours. The event flop and the index bit share the clock net of their released siblings.
- The new flops are scan flops, each stitched into the chain of its clock ahead of the nearest flop of that
  chain, so the chain count stays 40; the longest chain stays under the 800 limit.
- Fillers give way for the new cells: they are removed, the released cells are locked, and legalization puts
  the new cells into free sites. Each new register starts beside its released counterpart (the same bit of
  the stall counter, of its held word and of its copy), and the logic ahead of it at the middle of what it
  connects. The counter's carry chain keeps synthesis's sizes and missed setup by 110 ps once routed in a
  trial, so the stage repairs setup on placement estimates first, with every released cell and net marked
  dont_touch and the new scan flops free to be sized (they start at the x3 size). That repair once moved two
  released cells by a site; the stage puts any such cell back and lets legalization move the new cells
  instead. The changed nets are rerouted incrementally and the database is filled again.
- The routed result takes the routed stage's name, and the released ECO repair (flow/eco.tcl) and final
  stage (flow/final.tcl) then run on it unchanged: every endpoint of every mode and corner is timed again on
  extracted wires, and hold and setup are repaired over the whole database with the release's extraction and
  margins (6 ps, and 7 ps from inputs into registers). flow/eco1_hooks.tcl, given to those stages as their
  hook file, keeps the released cells as they are: repair neither sizes nor removes them, a released port
  buffer keeps its master, and legalization moves only added cells, failing if a released one moved. The
  repairs are routed and extracted again, and the views are written as the final stage writes them.

What the frozen check keeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO level's sign-off compares its layout with the released final's DEF and keeps the ports, the
placement of every released cell, the pins, their order and the outline. It cannot keep the netlist or the
logic, since the function changes, nor the clock tree, which gains a gate, buffers and sinks, nor the base
layers, since new cells go into them: this is not a metal-only change. The fill cells that gave way are
renamed where a gap changed; the placement check does not count them, so its except list is empty. Its own
goals bound the cells added, moved and removed, and hold setup and hold to release 1.0.1's 20 ps and 5 ps.

Spare cells and ECO 2
---------------------

The final drop goes to tapeout as the final with ECO 1, and any change after its masks are made has to be
done in metal alone. So the final's layout carries spare cells, and the next change, ECO 2 (writes to
read-only registers refused and recorded in ERROR[2], ID 0x5442_5303 in the Intrados-TBS interface), is built
as a metal-only change on the final with ECO 1. The base stays as released and has no spare cells.

Spare grid
~~~~~~~~~~

A cluster is 13 RVT cells: two INVx2, two BUFx2, two NAND2xp5, two NOR2xp33, one AOI22xp5, one OAI22xp5,
one XOR2xp5, one SDFHx1 and one TIELOx1 that ties every data input of the cluster, the flop's D, SI and SE
included. It takes 4.48 um of row and 1.21 um2. Cells are named ``spare_<cluster>_<cell>`` (spare_07_nand2_1),
and their outputs are left open.

Every standard-cell site must lie within 25 um of a cluster, and we keep 1 um of that for the legalizer, so a
cluster serves a reach of r = 24 um. A region of width w is cut along its length into slots with a cluster at
the middle of each, and the slot pitch p must satisfy (p/2)^2 + (w/2)^2 <= r^2:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - region
     - width (um)
     - length (um)
     - largest pitch (um)
     - slots
     - clusters
   * - each of the eight channels
     - 13.0
     - 174.4
     - 46.2
     - 4
     - 32
   * - middle region
     - 32.8
     - 185.0
     - 35.0
     - 6
     - 6
   * - south strip, west and east of the middle
     - 4.5
     - 132.8
     - 47.8
     - 3 + 3
     - 6
   * - north strip, west and east of the middle
     - 6.1
     - 132.8
     - 47.6
     - 3 + 3
     - 6

The west pins (``ahb_*``, ``tok_*``, ``clk_fabric``, ``rst_fabric_n``) land beside bank 0, whose column fills
the core's west edge, so their port buffers stand in channel 0 level with the pins. The grid is denser there
and where the fabric-side control, the AHB slave, the crossings and their copy words were placed, and its size
is fixed at 53 clusters, 689 cells and 64.2 um2, or 0.44% of the final's cell area, whatever the placement:
each of the 50 slots takes one cluster, and three slots take a second, at a quarter and three quarters of
their length. The slots level with the west pins (channel 0's slots 1 and 2) come first, then the slots
holding the most cells of u_ahb_regs, u_cdc, u_token, u_fill_ctrl, u_read_ctrl, u_scoreboard or the reset
synchronizers (found by name), the earlier region in the stage's order at equal counts; a slot with none of
those cells never takes a second. A threshold of 10 such cells gave the same three slots in the first release
run of 1.2, but only two in its second, whose placement of the fabric-side control differed, and the count of
spare cells then missed its goal. Our first estimate of 60 to 90 clusters at 1% of the cells was higher than
the reach needs.

A tied clock would leave a register unclocked, which the constraint checks reject, so each spare flop hangs
on the nearest gated leaf net of the clock that owns its place: ``clk_fabric`` within 10 um of a
``clk_fabric`` flop (the fabric side is a small group among the fill queue's flops), ``clk_core`` elsewhere.
Spare flops are in no chain. The project's scan, chain, gated-share and floorplan checks list them apart by
name; skew and the gated share count them as sinks behind gates, the idle ratio includes their clock pins
and leakage, and the SLVT share counts them as standard cells. They count in the cell area and the cell
total, not in the synthesized netlist, and the utilization at the start of placement is unchanged.

Spare stage
~~~~~~~~~~~

flow/spares.tcl runs after the routed repair and before the final stage. It finds the regions, the west
pins, the fabric-side registers and the gated leaf nets by query, removes the fillers, places each cluster
at its slot with every released cell locked, legalizes the spares alone and fails if a released cell moved or
changed master. It ties the inputs, connects the spare flops' clocks, routes only the tie nets and the leaf
nets that gained a pin, and fills again. Its report gives the clusters by region, the largest distance from a
row site to a cluster, and the worst released setup and hold path through a flop on each leaf net that gained
a spare flop, before and after.

The final's sign-off keeps ports, placement, pins, pin order and outline against the routed repair's
database, and the clock tree with the spare flops in its except list, since its only changes are the spare
flops' clock pins. Its goals are no cell moved or removed and exactly the 689 spare cells added. ECO 1 runs
unchanged on the final with spare cells; its new cells go into other free sites, since the spares are locked
like every released cell.

Metal-only method
~~~~~~~~~~~~~~~~~

ECO 2 changes tbs_ahb_regs alone. flow/eco2.tcl works on a copy of the final with ECO 1's routed database and
adds, removes, moves and resizes no cell, fill and tie cells included; it never runs filler placement. Every
change is made on spare cells and wires:

- The new register ERROR[2] and its logic come from a synthesis of the patched module with only the spare
  masters free (the flop maps to DFFHQNx1, which the spare SDFHx1 stands for). scripts/eco2_cone.py traces
  the register's D input back to the module's ports and registers and lists the 26 gates on the way. Ports
  are found behind their input buffers, registers under u_ahb_regs by name, and the synchronized fabric reset
  at the gate that joins the reset synchronizer's two terms.
- The released logic changes by named gates on released nets, as in ECO 1, because a fresh synthesis shares
  no net with the released response state, read mux or outputs. The refuse term raises ECO 1's gated
  ``ahb_haddr[5]``, which only the range check reads, for a write whose index is neither 3 nor 7 (one AOI22
  and an inverter, sharing the cone's NAND of ``ahb_haddr[3:2]``). Offsets above 0x020 and the other refusals
  are refused already, so the released decode then refuses exactly the writes to read-only registers.
  ERROR[2] is ORed into ``ahb_hrdata[2]`` while ERROR is read (seven gates between ECO 1's read mux and the
  output buffer), and ID bit 0 is 1 again by reconnecting ECO 1's read mux to the value ahead of ECO 1's gate
  on that bit, which is left without a load.
- ``ahb_hwdata[2]`` had no load, so its port takes a spare BUFx2 as its buffer, chosen with the other gates.
- The spare flop joins the ``clk_fabric`` leaf net of the released ERROR flops,
  which are clocked every cycle, and the fabric chain of its nearest chain flop, ahead of it, by rewiring SI,
  SE and the neighbour's SI. The chain count stays 40 and the longest chain under the 800 limit.

The spares are weak and far apart, so the wire decides the delay: a NAND2xp5 with 8 fF of wire took 206 ps at
SS in a first trial that gave each gate the nearest free spare, and the decode missed setup by 373 ps. The
script therefore chooses the spares as a placer would. Each gate first takes the free spare of its master
nearest the cells it meets, and then gates move to other free spares or swap with gates of the same master
while that shortens the longest chain of wire from a released pin through the new gates and, at an equal
chain, the weighted sum of the nets. A released net counts the distance from each new pin to its nearest
released pin, a new net its bounding box, and in the sum each net is weighted by the square of the number of
gates on the longest path through it. The sum alone let a seven-gate chain from ``ahb_haddr[3]`` to ERROR[2]
spread over five clusters on a rebuilt final and miss setup by 244 ps; with the chain first it met with 33 ps
(runs/reset_rules.rst). Ahead of both, weak drivers keep their wire short: a new net driven by a NOR2xp33,
AOI22xp5, OAI22xp5 or XOR2xp5 may span at most 35 um, by a NAND2xp5 55 um (half-perimeter), and the gates may
add at most 30 um to a released net driven by a delay cell or a weak released gate (25 um for an xp33). At the
slow corner a NOR2xp33 reached the 0.32 ns slew limit at about 45 um: the second release run of 1.2 had two of
them at 66 um, 0.40 ns at the read data's AOI22. Clusters stand about 44 um apart, so a gate whose loads lie in
the next cluster may still be beyond its reach; it then drives a spare BUFx2, a released net beyond its reach
gives the gates' pins to a spare BUFx2 that it drives, and the assignment runs again. The script fails if any
wire is left beyond reach, and after extraction on any pin of a changed net whose slew is over the repair's
target of 304 ps. Only the changed nets are routed
again, every endpoint is extracted and timed again at both corners, and the views are written as the final
stage writes them. Hold and setup could only be mended in metal, by another spare, spare buffers as delay or
rerouting; the released repair does not run.

The hand-off adds the mask list: scripts/mask_list.py XORs every layer of the ECO's GDS with the final with
ECO 1's over the flattened top cell and lists the layers that differ, which must be metal and via layers, and
it compares the top cell's instances, which must all be where they were.

ECO 2 has its own sign-off configuration, which keeps ports, placement, base layers, pins, pin order and
outline against the routed final with ECO 1 with an empty except list. Its goals are no cell added, removed,
moved or resized, a bound on the nets rerouted, and 20 ps of setup and 5 ps of hold in every mode and corner.
equiv runs against the fresh synthesis of the patched RTL and rtl against the patched RTL.

What the protocol models found
------------------------------

We modelled the ownership protocol in Murphi before writing the token, scoreboard and fill-control RTL. The
message model (``murphi/messages.m``) has one rule per event: a beat, a queue write, an offer, a take, a
return of either half at any time, and a read. The pipeline model (``murphi/pipeline.m``) advances one
clk_core cycle per rule with the input stage, the queue, the four counters, the tags, both pointers, the
pending and pending-return flags, the ready registers with the early clear and the SRAM slot of every access.
At two rows, a queue of two or three entries and phases of one and two rows, neither model finds an error
with the protocol as specified here (319,004 and 554,555 states, 7 s and 88 s in the ``make model`` run
recorded with the models at commit 86490ba). They check ownership, that a
read sees exactly its phase, offer order, single use of every SRAM slot, that no read slot is lost at a
hand-over, and that everything drains while the sequencer takes and returns halves.

Turning off any one rule gives a counterexample, and each is a case that the testbench drives at the ports:
the early clear (one read slot lost per hand-over), the slot rule after a read in the cycle of a return and
the no-issue cycle after a masked beat (two accesses in one SRAM slot), the pending return (a queue stuck for
good), strict offer order (a phase offered out of fill order), and the stall on an unoffered phase (a lost
phase, review finding R1). The models settled one point of the ownership rule. A half may be offered again
while the last write of its returned phase is still in the bank pipeline, because the in-order queue keeps
that write ahead of every write of the new phase, so only writes of a later phase count as ownership errors.

The models leave out resets, the AHB side, the clock crossings, tile ids, bank addressing and the byte merge.
Generations are kept relative to the last offered phase of each half to stay under five minutes. The README
in that folder lists each counterexample cycle by cycle.
