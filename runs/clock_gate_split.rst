Hold cells after the split of the queue's slice gates
=====================================================

The layouts of 7c1467a carried 7,312 hold cells in the final revision and 7,493 in the base. We traced each
hold cell to the end that it pads (a probe that follows the cell's output through further hold cells to the
first other pin). Two thirds of the final's cells sat on scan links into queue slices::

    final, layouts of 7c1467a:  4,893 scan link into queue slice   1,655 fill port input register
                                  326 scan link into bank register   308 SRAM input   130 other

The queue's flops are placed by bit, not by entry: bit i of all 18 entries shares its write data and its
head multiplexer, so those flops stand together, and a chain stitched by placement steps from entry to entry.
With one gate a slice, each entry's gated branch spanned its whole channel (slice 0's entry 0 spread over
x = 2 to 207 um), and the branches of two entries parted near the root of the fill side.

The cause was taken out in the RTL (f01c33f): each slice of an entry now has four gates, one for each 32-bit
group of the word and its mask bits. A group's flops lie in one stretch of the channel, so its 18 gates stand
together (within about 10 um) and hang on 2.6 buffers of the fill-side tree on average, and a link between two
entries parts only at the gate and its short branch. The tree stage showed it at once: 1,861 ends under the
margin instead of 4,106, 2,556 hold cells instead of 4,914, and 92 mm of clock wire instead of 152 mm. Bank
local skew at the tree fell from 25.4 to 18.4 ps.

Trials
------

Each trial took the placed final of f01c33f through the tree, routing, ECO and final stages with eight
threads. Slacks are the flow's own, on its extraction, at SS (setup) and FF (hold).

==========================================  ==========  ==========  =========  ==========  ===========
final revision                              hold cells  setup SS    hold FF    cell area   kept
==========================================  ==========  ==========  =========  ==========  ===========
layouts of 7c1467a, one gate a slice        7,312       +15.6 ps    +3.5 ps    14,671.8    
four gates a slice                          3,571       +17.6 ps    +3.3 ps    14,557.6    yes
input stage's gate one tree level up        2,924       +18.3 ps    +5.0 ps    14,424.4    no
hold margins 5 ps at route, 6 at the ECO    3,097       +1.5 ps     +6.1 ps    14,529.5    
same, no port margin on port-to-port paths  3,095       +16.7 ps    +6.1 ps    14,529.3    yes
port hold margin from the tree stage on     3,329       +40.1 ps    +6.1 ps    14,561.6    no
tree skew limit 35 ps, not 60 (a)           3,055 (a)                                          no
==========================================  ==========  ==========  =========  ==========  ===========

(a) judged at the tree stage: 3,055 hold cells there, against 2,556 with the limit of 60 ps.

Moving the fill input stage's gate one level up the tree clocks the input registers one buffer earlier, which
saved 640 cells on the fill ports. It also moves the gate's clock pin earlier, and its enable comes straight
from ``fill_valid`` with the port's 455 ps budget: on the base the enable then missed setup by 7.5 ps, so the
move was dropped.

Moving the hold margins to where the wires are final kept the count and raised the flow's hold slack from 3.3
to 6.1 ps, so that sign-off can keep the 5 ps goal. It first cost 15 ps of setup on ``rd_req_half`` into
``rd_req_ready``: the ECO's 20 ps port hold margin padded that port-to-port path, although both its ends refer
to the same register and need no margin for a difference between two references. Ports with a path to an
output now get no margin.

Giving the ports their hold margin from the tree stage on, so that each input would get one delay cell of the
right size at once, gave more cells, not fewer. Holding the tree to 35 ps of skew raised every latency and the
tree stage's cells.

Where the cells are now
-----------------------

===============================  ===============  ===============  ===============  ===============
origin of the padded end         final, before    final, after     base, before     base, after
===============================  ===============  ===============  ===============  ===============
scan link into a queue slice     4,893            567              3,985            852
fill port input register         1,655            1,843            1,399            1,399
SRAM input                       308              286              1,589            1,907
scan link into a bank register   326              259              239              336
other                            130              140              281              396
total                            7,312            3,095            7,493            4,890
===============================  ===============  ===============  ===============  ===============

"After" is the kept flow at 08b2e96 on the split RTL. The base's setup is +32.9 ps and its hold +6.1 ps
there, with 13,176.6 um2 of cells.

The rest is set by the port budgets and the macros, not by the gates:

* Fill ports. The fill inputs have a minimum input delay of 0 at the mean clock arrival. At the fast corner
  the 5% derates on about 250 ps of latency (no reconvergence credit against a port), 8 ps of uncertainty and
  the register's hold time outweigh the 20 ps of port buffer and wire by about 30 ps, and the ECO keeps 20 ps
  more for sign-off's choice of reference register. About 1,150 inputs need one or two delay cells each.
* SRAM inputs in the base. The base writes each macro straight from its write-data register, and the macro's
  55 ps hold (derated) needs about 30 ps more than the register and its wire give, one cell a pin (the plan's
  estimate was 2,208). In the final the merge logic between the register and the macro gives that delay.
  Clocking the macros 35 ps earlier would remove the cells, but at the slow corner that is about 70 ps and
  would take the tree past its 80 ps skew limit.

Goals and what limits them
--------------------------

The goal of fewer than 3,000 hold cells a revision is missed by 95 cells in the final and by 1,890 in the
base, after three different attempts beyond the split (the early input stage, the margins, the margin from the
tree stage). What remains is the fill ports' budget in both and the SRAM inputs in the base, which the gates
do not touch. Sign-off hold is judged by the sign-off record of these layouts.

Sign-off read 2.8 ps of hold on the final of 3595090, under the goal of 5 ps, although the flow had 6.1 ps.
The gap came from the flow's extraction, not from the margins: runs/hold_extraction.rst shows it, and the
change that met 6.06 ps on both revisions, at 3,159 and 4,957 hold cells.
