Hold repair that pads only the ends under the margin
====================================================

The frozen final layout (layouts of f58bc6c) carried 11,877 hold cells, about a fifth of its cells. These
trials took a copy of its placed database through the clock tree, routing, ECO and final stages with six
threads each, one change at a time, to find where the cells came from.

Where the cells went
--------------------

9,151 of the cells sit on scan-in pins, on links between flops behind different clock gates (5,548 of those
links join two queue entries' gates). 2,138 pad data pins of flops, most of them behind the ``fill_data`` and
``fill_mask`` ports, and about 540 the SRAM inputs.

The tree stage found 4,106 ends under its 5 ps margin and added 7,017 cells. Global routing then found only
27 ends that missed hold at the fast corner and 971 under the 10 ps margin, yet added 4,708 cells. A probe
traced each new cell to the end that it pads: 3,628 of them sat in front of ends that already met the margin::

    global route, fast corner, before repair:  948 ends under 10 ps, 27 of them under 0
    PROBE new hold cells 4807: ending at an endpoint under margin 1179, elsewhere 3628

With the margin at 0 the router still added 3,858 cells for those 27 ends. Its hold repair by default also
pads ends that meet the margin narrowly, which a probe with every tree-stage hold cell held by
``set_dont_touch`` did not change. Lowering the route margin or moving the clock nets to M4 to M7 barely
moved the count.

The fix
-------

The router's option that keeps nothing in hand at ends that meet the margin is set in the hook file that
the tree, route and ECO stages read (tools/). Without the padding, detailed routing left 1 end 2.3 ps under
hold and the token input path 2 ps over setup, so the ECO on extracted wires now mends every end under
10 ps of setup or 3 ps of hold, not only the misses.

==========================================  ==========  ==========  =========  ===========  ==========
final revision, from the frozen placement   hold cells  setup SS    hold FF    cell area    router
                                                                               (um2)        violations
==========================================  ==========  ==========  =========  ===========  ==========
frozen layout                               11,877      +18.9 ps    +6.9 ps    14,931.7     0
route hold margin 5 ps, not 10              11,129      +17.8 ps    +4.5 ps    14,886.7     0
clock nets on M4 to M7                      11,919      +13.7 ps    +4.4 ps    14,929.7     0
no padding of ends that meet the margin     7,225       +2.0 ps     +0.3 ps    14,667.0     0
the same, with ECO margins 10 and 3 ps      7,237       +15.8 ps    +3.5 ps    14,667.7     0
==========================================  ==========  ==========  =========  ===========  ==========

The worst setup path after the last trial is still ``tok_free_valid`` into ``fill_ready_q``, the token
input that crosses the west bank group. The tree-stage repair still adds about 4,800 cells, nearly all on
scan links between gates, because the gates' branches part near the root and the 5% derate on the parted
latency is 15 to 35 ps at the fast corner. Stitching each gate's flops as one block would remove them, but
it quadrupled the scan wire and failed global routing (the record on stitching by clock gate).

Port budgets at sign-off
------------------------

The rebuilt final passed ``signoff run --only slack,electrical`` on setup but missed hold by 2.2 ps at the
slow corner, on one input::

    fail hold/func/SS: -0.002189 ns (at least 0), fill_data[1009] to u_fill_in.data_q[1009]$_DFF_P_/D

The flow had the same path at +21.3 ps. Sign-off refers the port budget to the register nearest the mean
clock arrival of the one corner that it has loaded, and that register was reached 11.3 ps sooner than the
one that the flow picks with both corners loaded. The port driver's slew and the capture branch took 6 and
3.8 ps more. Before this change the padding had covered such differences, with 61 ps to spare on these inputs.
The ECO now adds a second minimum input delay 20 ps earlier than each budget while it repairs hold, which
added 87 cells on the final.

The base then showed a second effect. Hold cells at ``rd_req_half`` slowed its port-to-port path into
``rd_req_ready`` from 43.1 to 8.6 ps of setup, and the ECO had judged setup before the hold repair only. It
now measures setup again after it.

===========================  ==========  ==========  ==========  ==========  ==============  ==============
layout (make, 7c1467a)       hold cells  setup SS    hold FF     cell area   sign-off setup  sign-off hold
===========================  ==========  ==========  ==========  ==========  ==============  ==============
final                        7,312       +15.6 ps    +3.5 ps     14,671.8    +40.9 ps        +2.5 ps
base                         7,493       +10.9 ps    +3.2 ps     13,053.0    +9.7 ps         +1.9 ps
===========================  ==========  ==========  ==========  ==========  ==============  ==============

Sign-off figures in this table are from ``signoff run --only slack,electrical`` (electrical passed on both).
The whole sign-off runs of these layouts are in the sign-off record.
