Intrados-TBS interface
======================

Intrados-TBS holds two halves of 256 rows of 1024 bits. A DMA engine fills one half over the fill port while
the tensor array reads the other over the read port, and the core sequencer hands the halves back and forth
with tokens. A 32-bit AHB-Lite slave on its own clock gives status, counters and error bits.

This document is written for verification. Every rule that a testbench needs is here, once. Cycles are cycles
of ``clk_core`` unless a rule names ``clk_fabric``. "Cycle n" is the cycle that starts at rising edge n, and an
input is sampled at the edge that ends its cycle.

Both revisions have exactly the same ports. The base revision has no masked fills and ignores ``fill_mask``.
The final revision with ECO 1 adds one register, FILL_STALL_COUNT, and a new ID; ports, pins, clocks, resets
and modes are those of the final revision. The final with ECO 2 is the final with ECO 1 with one more change,
in the AHB-Lite slave alone: a write to a read-only register is refused with an ERROR response and recorded in
ERROR[2], and the ID is new. Every rule given for the final with ECO 1 holds for the final with ECO 2 as well,
unless a rule for ECO 2 replaces it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 909.1 ps
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill handshake; a beat is accepted in a cycle where both are high. ``fill_valid`` may fall, and the
       beat change, before it is accepted. Only accepted beats count.
   * - ``fill_data``
     - in
     - 1024
     - the row, word j in bits 128j+127 to 128j
   * - ``fill_row``
     - in
     - 8
     - row address r
   * - ``fill_desc``
     - in
     - 9
     - tile id in [7:0]; bit 8 marks the last beat of the half's fill phase
   * - ``fill_mask``
     - in
     - 128
     - final revision: one bit a byte of ``fill_data``, 1 writes the byte
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 1
     - read request handshake; ``rd_req_valid`` may fall, and the request change, before it is accepted.
       Only accepted requests count.
   * - ``rd_req_half``
     - in
     - 1
     - half to read
   * - ``rd_req_col``
     - in
     - 1
     - 0 row mode, 1 word-column mode
   * - ``rd_req_addr``
     - in
     - 8
     - row mode: the row; column mode: row group g in [7:3], word j in [2:0]
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - out
     - 1, 1024
     - read response, no backpressure
   * - ``tok_full_valid``, ``tok_full_ready``
     - out, in
     - 1
     - offer of a filled half; taken when both are high
   * - ``tok_full_half``, ``tok_full_tile``
     - out
     - 1, 8
     - the offered half and the tile id of its last beat
   * - ``tok_free_valid``, ``tok_free_ready``
     - in, out
     - 1
     - return of a half
   * - ``tok_free_half``
     - in
     - 1
     - the returned half
   * - ``clk_fabric``
     - in
     - 1
     - AHB clock, 1666.7 ps, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - 1
     - AHB reset, active low, asynchronous assertion
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - see AHB-Lite
     - ``ahb_haddr`` 12, ``ahb_htrans`` 2, ``ahb_hwrite`` 1, ``ahb_hsize`` 3, ``ahb_hwdata`` 32, ``ahb_hready`` 1
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - scan chains (``scan_out`` is driven once the chains are stitched in the layout; with ``scan_en``
       low it carries no information and may change)

Storage
-------

Each half has eight banks of 256 words of 128 bits. Word j of row r is stored in bank (j + r) mod 8 at address
r, so a row write and a word-column read each touch every bank once.

A row read (``rd_req_col`` = 0) of row r returns the row in word order, exactly as it was filled. A
word-column read of word j in row group g returns word j of rows 8g to 8g+7, with row 8g+k in slot k (bits
128k+127 to 128k). For example, a column read with ``rd_req_addr`` = 8'h1B (g = 3, j = 3) returns word 3 of
rows 24 to 31.

Halves, phases and tokens
-------------------------

Each half is FILLING (owned by the DMA side), OFFERED or READING (owned by the array side). After reset both
halves are FILLING, the fill pointer is at half 0, and so is the offer pointer.

A fill phase is the run of beats between two last flags. Every beat goes to the half under the fill pointer.
Accepting a beat with ``fill_desc[8]`` set closes the phase and moves the fill pointer to the other half. A
closed phase is offered when its half is free (FILLING) and every earlier phase has been offered. Phases are
offered strictly in fill order, so the offers alternate between the halves. An offer raises ``tok_full_valid``
with ``tok_full_half`` and ``tok_full_tile`` (the tile id of the phase's last beat) and holds them until the
sequencer takes it with ``tok_full_ready``. The half is then READING.

The sequencer returns a READING half with ``tok_free_valid`` and ``tok_free_half``. ``tok_free_ready`` is high
whenever the core side is out of reset. The half becomes FILLING again, and any beats that the DMA sent for it
in the meantime are written.

The DMA may run ahead of the array. A beat for a half that the array still holds is accepted and waits in the
fill queue until the half is returned. ``fill_ready`` is high while the queue has room, unless the half under
the fill pointer still has a closed phase that has not been offered. A half therefore never has more than one
closed phase waiting for its offer.

The fill queue and the input stage together hold at most D beats, where D is the queue depth given in CONFIG
(18 in both revisions). At most D beats can therefore be accepted and not yet issued to the SRAMs, or D + 1
accepted and not yet written, and STATUS never counts more than D beats.

The hand-over is early. A half can be offered and taken while beats of its phase are still in the queue. Reads
of that half wait, with ``rd_req_ready`` low, until the last of those beats has been written. When the last beat is
unmasked, the first read is accepted no later than the cycle in which that beat is issued to the SRAMs, so no
SRAM cycle is lost at the hand-over. After a masked last beat the first read comes one cycle later.

Timing of offers:

* If the half is free, a phase whose last beat is accepted in cycle a is offered from cycle a+2.
* If the array holds the half when its next phase closes, that phase is offered from the cycle after the
  return takes effect.
* After a take in cycle c, the next offer (of the other half) can appear from cycle c+1.

Reads
-----

``rd_req_ready`` is high in a cycle when the half named by ``rd_req_half`` is READING, has no return pending,
and has no beats of its phase left to write. It depends on ``rd_req_half`` only, not on the address or mode. A
read for a half that the array does not hold waits with ``rd_req_ready`` low; it is never refused.

A read accepted in cycle n returns ``rd_rsp_valid`` high with the data in cycle n+5, exactly. The latency is
the same in both modes and never changes with traffic. Reads return in order, one response per accepted
request, and ``rd_rsp_valid`` is low in every other cycle. ``rd_rsp_data`` holds its last response while ``rd_rsp_valid`` is
low.

A read returns the data of the phase that the array was offered for that half: every beat of that phase, in
fill order, with later beats to one row replacing earlier ones. A row that the phase did not write keeps the
data that it had. A read never returns data of a later phase.

Fills
-----

A beat accepted in cycle a is written into its half at the earliest in cycle a+4. The base revision and
unmasked beats of the final revision write the whole row. In the final revision a beat whose ``fill_mask`` is
not all ones is a masked fill: bytes whose mask bit is 1 take ``fill_data``, and bytes whose mask bit is 0 keep
the value that the row holds at that point of the phase (all earlier beats to the row included). A masked
beat takes two SRAM cycles, so masked fills run at up to one beat every two cycles. The base revision ignores
``fill_mask`` and writes whole rows.

Two beats to one row in one phase are written in fill order. The later beat wins, byte by byte for masked
beats.

Returns and errors
------------------

A return is taken as follows, for the half h named by ``tok_free_half``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state of half h
     - outcome
   * - READING, all beats of its phase written
     - the half becomes FILLING at the end of the cycle
   * - READING, beats of its phase still in the queue
     - the return is kept pending; reads of the half stay blocked; the return takes effect once the last beat
       has been issued
   * - READING with a return already pending, or FILLING
     - ignored; sticky bit h of ERROR is set
   * - OFFERED, even if it is taken in the same cycle
     - ignored; sticky bit h of ERROR is set (the state at the start of the cycle decides)

Reads and a return of the same half can meet. A read accepted in the same cycle as the return, or earlier, is
served from the phase being read. A read presented after the return waits for the next take.

A take and a return of different halves in one cycle are independent.

ERROR[h] is set within 4 ``clk_core`` cycles plus 5 ``clk_fabric`` cycles of the ``clk_core`` edge that takes
the ignored return.

Conditions for full rate
------------------------

The fill port and the read port both sustain one transfer every cycle, 128 bytes per 909.1 ps or 140.8 GB/s
each, over any number of hand-overs and at any queue depth from 8 to 32, provided that:

* every phase has the same number of beats,
* the DMA presents beats continuously and runs ahead of the array by at least three beats when each offer is
  taken, counting beats accepted less reads accepted,
* the sequencer takes an offered token in the cycle it appears,
* the sequencer returns a half no later than the cycle after its last read, and a half whose phase has one
  beat in the cycle of that read,
* all fills are unmasked.

Each half is single-ported. In a steady alternation of phases of L_A and L_B beats, half A needs 2 L_A
accesses (writes and reads) in L_A + L_B cycles, so phases of unequal length cannot reach full rate. For
example, phases of 5 and 2 beats in turn give at most 98.6 GB/s (7 beats in 10 cycles).

Under these conditions the array lags the DMA by the number of beats queued at a hand-over.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock. While the
core side is in reset, ``fill_ready``, ``rd_req_ready``, ``rd_rsp_valid``, ``tok_full_valid`` and
``tok_free_ready`` are low. They fall without waiting for a clock edge. The block's constraints bound the path
from ``rst_core_n`` through its synchronizer to each of them to two ``clk_core`` periods less the output's
budget outside the block (1,363 ps to ``fill_ready``, 1,498 ps to ``rd_req_ready`` and ``rd_rsp_valid``, 1,453
ps to ``tok_full_valid`` and ``tok_free_ready``), so the register that takes the output sees it fall within
two periods. The path from ``rst_fabric_n`` to ``ahb_hreadyout`` is bounded the same way to one ``clk_fabric``
period less its budget (917 ps). While the fabric side is in reset, ``ahb_hreadyout`` is low in the data phase
of a transfer (NONSEQ or SEQ) taken before or during the reset, and high otherwise, so an IDLE or BUSY
transfer still gets OKAY with no wait state. No port accepts a transfer while the logic behind it is in reset.

A reset must be held low for at least 8 cycles of ``clk_fabric`` (13.3 ns) with both clocks running, whichever
reset it is. This covers the reset's own synchronizer, its crossing into the other clock domain, and the
toggle handshakes between the domains.

The core side leaves reset at the second ``clk_core`` edge after ``rst_core_n`` rises, and
``tok_free_ready`` is high from that edge. ``fill_ready`` and ``rd_req_ready`` are registered and rise from
the third edge. A token can be offered only after a phase has been filled. A core reset empties the
fill queue, drops every read in flight and returns both halves to FILLING with both pointers at half 0. The
SRAM contents are not cleared. A beat that is being written when a core reset comes may or may not land, and
each byte of its row then holds its old value or the beat's. Later beats are dropped. Counters, STATUS and
COUNTER_CTRL return to their reset values. ERROR is kept.

With ``test_mode`` high (and ``scan_en`` low, the capture mode of scan test) both synchronizers are bypassed,
so each side follows its reset pin directly and leaves reset two edges sooner. ``tok_free_ready`` is then high
as soon as ``rst_core_n`` rises and ``fill_ready`` from the first ``clk_core`` edge, and a transfer held
across a fabric reset ends two ``clk_fabric`` edges sooner than with ``test_mode`` low. ``test_mode`` may
change only while both resets are held.

A fabric reset alone clears ERROR and ends any AHB transfer. A transfer whose data phase is under way when
the fabric reset asserts is held with ``ahb_hreadyout`` low until the release and then ends with ERROR. The
core side keeps running, and fills, reads, tokens and counters are not disturbed.

A reset of one domain alone neither replays nor drops a transfer between the domains, except as follows. A
COUNTER_CTRL write whose data phase a fabric reset cuts ends with ERROR after the release and is applied once
or not at all. A COUNTER_CTRL write that is waiting when the core reset is seen ends with an ERROR response,
and the register then has its reset value. An event that sets an ERROR bit is either recorded once or, if it
happens while the fabric side is in reset, lost. An ignored return taken at one of the first three
``clk_core`` edges after the fabric side leaves reset may also go unrecorded in ERROR[1:0]. A reset never
sets an ERROR bit.

AHB-Lite registers
------------------

The slave takes word transfers (``ahb_hsize`` = 3'b010) at word-aligned addresses. Transfers are taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Reads and writes have no wait states, except a
write to COUNTER_CTRL, whose data phase ends within 18 ``clk_fabric`` cycles of its address phase.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - offset
     - register
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x5442_5301 (base and final), 0x5442_5302 (final with ECO 1), 0x5442_5303 (final with ECO 2)
   * - 0x004
     - CONFIG
     - RO
     - [5:0] fill queue depth, [8] 1 if masked fills are supported (final revision), [23:16] scan chain count
       (40); other bits 0
   * - 0x008
     - STATUS
     - RO
     - [1:0] half 0 state (0 FILLING, 1 OFFERED, 2 READING), [3:2] half 1 state, [4] fill pointer,
       [5] offer pointer, [6] and [7] half 0 and half 1 have a closed phase not yet offered, [8] and [9] half 0
       and half 1 have a return pending, [21:16] beats in the queue and input stage; other bits 0. The close
       of a phase whose last beat is accepted in cycle a shows from cycle a+2, the first cycle in which it can
       be offered: [4] has moved, and [7:6] show it unless it is offered then
   * - 0x00C
     - ERROR
     - RW1C
     - [0] a return of half 0 was ignored, [1] the same for half 1, [2] final with ECO 2 only: a write to a
       read-only register was refused; other bits 0; writing 1 clears a bit; if a bit is set and cleared in the
       same cycle it stays set
   * - 0x010
     - FILL_COUNT
     - RO
     - fill beats accepted, 32 bits, wrapping
   * - 0x014
     - READ_COUNT
     - RO
     - reads accepted
   * - 0x018
     - STALL_COUNT
     - RO
     - cycles with ``rd_req_valid`` high and ``rd_req_ready`` low
   * - 0x01C
     - COUNTER_CTRL
     - RW
     - [0] count enable, reset value 1; [1] write 1 to clear the counters (three, or four with ECO 1), reads 0
   * - 0x020
     - FILL_STALL_COUNT
     - RO
     - final with ECO 1 and with ECO 2: ``clk_core`` cycles with ``fill_valid`` high and ``fill_ready`` low,
       32 bits, wrapping

ERROR responses (two cycles, ``ahb_hresp`` high, ``ahb_hreadyout`` low then high) are given to:

* offsets 0x020 and above (0x024 and above in the final with ECO 1),
* a size other than a word, or an address that is not word aligned,
* STATUS, the counters and COUNTER_CTRL while the core side is in reset, as seen from the fabric clock,
* a COUNTER_CTRL write that is waiting when a core reset is seen,
* in the final with ECO 2, a write to a read-only register (ID, CONFIG, STATUS, FILL_COUNT, READ_COUNT,
  STALL_COUNT and FILL_STALL_COUNT),
* a selected transfer whose address phase was taken while the fabric side was in reset, or whose data phase
  was under way when the fabric reset asserted. Its data phase is held with ``ahb_hreadyout`` low until the
  release and then ends with ERROR.

The slave relies on ``ahb_hready`` being driven by the interconnect, high whenever no slave holds a data phase,
as AHB-Lite requires. Its record of a transfer taken during reset is not reset itself, so a bus that tied
``ahb_hready`` to this slave's own ``ahb_hreadyout`` could see one ERROR response after the first release.

A transfer that is refused for several of these reasons gets one ERROR response. In the base, the final and
the final with ECO 1, writes to read-only registers are ignored and get OKAY. IDLE and BUSY transfers get OKAY
with no wait state in every revision.

In the final with ECO 2 a write to a read-only register gets the ERROR response and sets ERROR[2]. It changes
no other register, counter or state. A write counts as one to a read-only register when ``ahb_haddr[11:6]`` is 0
and ``ahb_haddr[5:2]`` is 0, 1, 2, 4, 5, 6 or 8. ``ahb_haddr[1:0]`` and ``ahb_hsize`` play no part in this, so a
byte write to 0x001 is refused for its size, as before, and also sets ERROR[2]. A write refused for another
reason as well (its size, its alignment, or a core-side register while the core side counts as in reset) sets
ERROR[2] all the same. Writes to ERROR, COUNTER_CTRL and offsets 0x024 and above never set it, and neither do
reads.

ERROR[2] is set at the ``clk_fabric`` edge that takes the write, which ends the write's address phase, so a
read of ERROR taken after the write's ERROR response returns it. It is cleared by a 1 in ``ahb_hwdata[2]`` in
the data phase of an accepted word write to ERROR, at the edge that ends that data phase, exactly as ERROR[1:0]
are. A set and a clear at the same edge leave it set. The fabric reset clears it and the core reset keeps it.
A write taken while the fabric side is in reset never sets ERROR[2], because a reset never sets an ERROR bit.
The fabric side is in reset, for this rule and for the ERROR response of a transfer taken during the reset, at
every ``clk_fabric`` edge while ``rst_fabric_n`` is low and at the first two edges after it rises (with
``test_mode`` high, only while ``rst_fabric_n`` is low). In the other revisions ``ahb_hwdata[2]`` is ignored
and ERROR[2] reads 0.

STATUS and the counters are copies that the core side sends continuously. A read returns a copy taken at most
16 ``clk_core`` cycles plus 6 ``clk_fabric`` cycles before the read's address phase. A write to COUNTER_CTRL
holds ``ahb_hreadyout`` low until a copy taken after the core side applied the write has arrived, so a read
that follows the write sees its effect. After a clear, the counters read back as the counts since the clear.

After a fabric reset alone, the fabric side has no copy until the first one sent after its release arrives,
at most 12 ``clk_fabric`` cycles after ``rst_fabric_n`` rises. Until then STATUS, the counters and
COUNTER_CTRL answer ERROR.

An event that happens within one ``clk_core`` cycle of the core side applying a clear may be counted or not.

FILL_STALL_COUNT (final with ECO 1) behaves exactly as STALL_COUNT does: it counts while COUNTER_CTRL[0] is
set, is cleared with the other counters, returns to 0 with a core reset, comes in the same copy with the same
age bound, and answers ERROR while the core side counts as in reset. A stall cycle is counted from the values
of ``fill_valid`` and ``fill_ready`` at the edge that ends it; a cycle in which the core side is in reset is
not counted, since ``fill_ready`` is then low and the counter is held at 0.

The core side counts as in reset, for the AHB, from at most 3 ``clk_fabric`` edges after ``rst_core_n`` falls
(an edge at the same time as the fall is not one of the three)
until the first copy sent after the core side's release has arrived, which is at most 24 ``clk_fabric`` cycles
after ``rst_core_n`` rises. In that window an access to a core-side register may get either response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read of a half whose phase is still draining from the queue
     - ``rd_req_ready`` stays low until the last beat issues; the read then returns the whole phase
   * - return of a half while its reads are in flight
     - reads already accepted complete with the phase's data; the half's next beats are written after them
   * - return of a half before its phase has drained
     - the return is kept pending and applied once the last beat has issued
   * - two fills, or two masked fills, to one row in one phase
     - written in fill order; the later one wins, byte by byte for masked fills
   * - a take and a return in one cycle
     - independent for different halves; for the same half the return is ignored and sets the ERROR bit
   * - AHB write then read of one register, back to back
     - the read sees the write (ERROR cleared, or counters after the COUNTER_CTRL change)
   * - ERROR set by an event and cleared by a write in one cycle
     - the bit stays set
   * - a reset in any cycle of a crossing between the clocks
     - no crossing is replayed or duplicated; a waiting COUNTER_CTRL write ends with ERROR
   * - returns of the two halves in the opposite order to their offers
     - allowed; phases are still offered in fill order, so a later phase is not offered before an earlier one
   * - a fill stall cycle in the cycle that the core side applies a clear (final with ECO 1)
     - may be counted or not, as for the other counters; every later stall cycle is counted
   * - a read of FILL_STALL_COUNT while the core side counts as in reset (final with ECO 1)
     - ERROR, as for the other counters; in the window around the reset either response may come
   * - a write to ERROR with ``ahb_hwdata[2]`` = 1, followed at once by a write to a read-only register (final
       with ECO 2)
     - the ERROR write's data phase and the read-only write's address phase end at the same edge, so the clear
       and the set meet there and ERROR[2] stays 1; the read-only write gets ERROR
   * - a write to a read-only register, followed at once by a write to ERROR with ``ahb_hwdata[2]`` = 1 (final
       with ECO 2)
     - the first write sets ERROR[2] when it is taken; the ERROR write is taken at the edge that ends the
       two-cycle ERROR response and clears ERROR[2] at the end of its own data phase, so the bit reads 0 after
       it, unless the transfer taken at that last edge is itself a write to a read-only register
   * - a write to a read-only register that is refused for another reason as well (final with ECO 2), for
       example a byte write to 0x001, a word write to 0x00A, or a write to STATUS while the core side counts
       as in reset
     - one two-cycle ERROR response, and ERROR[2] is set; a write refused in the same way at ERROR (0x00D) or
       at 0x024 and above does not set it
   * - a write to a read-only register taken while the fabric side is in reset (final with ECO 2)
     - ERROR[2] is not set; the data phase is held with ``ahb_hreadyout`` low until the release and then
       ends with ERROR, as for every transfer taken during the reset; ERROR[2] reads 0 after the release
   * - ERROR[2] set, then a core reset alone (final with ECO 2)
     - ERROR[2] is kept; ERROR can be read during the core reset and returns it, and a write to ERROR
       clears it as usual
