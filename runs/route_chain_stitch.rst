Global routing after stitching chains by clock gate
===================================================

Commit 101a61b stitches each scan chain through the flops of one clock gate
at a time, to take away the hold cells that chain links between gate groups
needed (the record on hold cells after the clock tree). Together with
1020017 (the fill-side root gate driven from registered enables) and b6ef134
(scan port budgets), both revisions were placed again and run with ``make
final-final final-base`` at flow commit 0b3f747.

The hold cells went as hoped, and the fill-side gate's setup miss is gone,
but neither revision routes. Global routing stopped the route stage, as it is
meant to::

  Total          8619302       3575377           41.48%            16 /  4 / 84905
  [WARNING GRT-9012] 35% of the die asks for more than detailed routing can fill, up to 321% near (182.4, 27.4) um.
  [WARNING GRT-1285] 9979 nets must cross the edge of the area from (115.7, 0.0) to (186.4, 189.3) um,
  but at these settings the router counts 7354 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The placement stage's own estimate shows the same: its wire length grew
from 1,365,476 um to 2,331,802 um, and the area over capacity from 7.0% to
34.7% of the die. A chain that runs through one gate's flops and then jumps
to the next gate's flops, wherever those lie, crosses the macro columns and
the middle region many times, on the tracks that the crossbars need. The
half-perimeter length of the nets into scan-in pins, measured on the two
placed databases, shows it: 148,460 um before and 601,792 um after, which is
453,000 um of the 574,000 um by which all nets grew.

========================================  ===============  ===============
Final revision                            before 101a61b   after 101a61b
========================================  ===============  ===============
Hold cells added at the clock tree        13,830           2,826
Setup at the tree, SS                     -87.7 ps         +3.5 ps
Global-route wire length                  1.37 mm          2.37 mm
Die area over routing capacity            7 to 8%          35%
Global-route overflow (gcell edges)       0                84,905
Routed, router violations                 yes, 0           no
========================================  ===============  ===============

The base revision behaves alike: 2,901 hold cells at the tree, setup
+11.4 ps, and global routing stopped with GRT-0116. Setup at the tree in the
"before" column is with the fill-side gate fed from ``fill_valid``; the
"after" column has the registered enables of 1020017 as well, so the two
changes are not separated here.

What follows: the chains should stay within one gate group where they can,
and be ordered by place inside it, with the links between groups taken
between neighbouring groups only. Until then the routed final and base in
``build/REVISION/layout/final.*`` remain those of the runs before 101a61b
(route record), and the databases of the later stages are newer than them.
