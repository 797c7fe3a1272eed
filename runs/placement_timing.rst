Setup timing at placement
=========================

These runs took the final revision from a 296 ps miss to a met clock at placement, at the slow corner (SS,
0.63 V, 100 C) in functional mode, with ideal clocks, 27 ps setup uncertainty and 5% derates. Each run is
``make synth-final place-final`` (about a minute), and the paths were read with ``report_checks`` on the
placed database with placement parasitics.

Reset assertion through the test bypass
---------------------------------------

The first placement (RTL of 81e5ab9 with the control units) missed by 296 ps. The ten worst endpoints all
started at ``rst_core_n``::

    rst_core_n (in) -> 14 buffers across the die -> OA222 (reset bypass) -> ... -> tok_free_ready
    required 544.1  arrival 944.7  slack -400.6 (max_delay 909.1 less the 365 ps output budget)

The constraint bounded the reset's assertion by one clk_core period, and synthesis had folded the
``test_mode`` bypass into an OA222 that case analysis does not cut, so the raw reset was timed into every
synchronous-reset flop and every gated output. The assertion does not need one cycle. The reset is held for at
least 14 clk_core cycles, so we bound it by two cycles (constraints/func.sdc, section Resets) and state in the
interface that the ready and valid outputs fall within two cycles. The release is an ordinary register path
from the synchronizer and stays timed by the clock.

Ready bits and the write crossbar
---------------------------------

With the reset bounded (commit 18b1428), WNS was -67.3 ps with TNS -1229 ps on two path classes::

    u_fill_queue.g_entry[9].half_q -> head mux -> issue -> next head -> early clear -> u_scoreboard.ready_q[0]
      16 levels, arrival 893.2, slack -67.3
    u_fill_in.row_q[1] -> 5-level select tree -> AO32 rotation -> g_slice[7].g_entry[*].data_q[44]
      arrival 853.1, slack -37.0

The fill queue now keeps registered copies of the control fields of its head and of the entry after it, so
the issue decision and the early clear start from flops (commit 1dfea27, ready_q slack +235 ps). Each bank's
part of the write crossbar has its own copy of the rotation amount (4d6b8d1). The fill flow control forms
its next count and ``fill_ready`` for both outcomes of the port's accept and selects last (35b5d2f), which
took the base from -88.2 to +46.1 ps.

Read-ready feed-through
-----------------------

The last miss was the port-to-port path from ``rd_req_half`` to ``rd_req_ready``, which the plan budgets at
242 ps::

    rd_req_half (in) 347.7 -> INV -> OA222 -> NOR2 -> INV -> INV (16.9 fF of wire) -> rd_req_ready 580.7
    required 562.1  slack -18.6

The select sat in the middle region beside the ready registers, about 60 um from the two pins. The
placement stage now holds the two ready registers in a 12 x 6.5 um region at the pins (flow/place.tcl,
section Read-ready registers), so the select is placed there too. Their inputs come from the scoreboard
with a whole cycle to spare.

Results
-------

=================================  ==========  ==========  ======================================
run                                WNS (ps)    TNS (ps)    worst endpoint
=================================  ==========  ==========  ======================================
place-1, final, RTL 81e5ab9        -296        -35,449     reset assertion (constraint)
place-2, final, 18b1428            -67.3       -1,229      u_scoreboard.ready_q[0]
place-3, final, 35b5d2f            -18.6       -18.6       rd_req_ready
place-4, final, read-ready region  +37.2       0           met
place-4, base, same outline        +47.1       0           met
=================================  ==========  ==========  ======================================

Utilization at the start of placement, as the plan defines it, is 47.07% for the final and 41.78% for the
base in the 301.5 x 188.5 um outline, with channels at 59% and 52% after detailed placement. Placement
varies by about 60 ps between runs of slightly different netlists, so the margin of 37 ps is not large. The
clock tree, hold repair and routing have not been run on these placements.
