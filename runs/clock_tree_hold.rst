Hold cells after the clock tree
===============================

The first clock tree runs were made on a copy of the final revision's placed
database at commit 4d6b8d1, with the clock tree script of c7c2acf
before its settings were final. The tree itself came out well in every run:
clk_core reaches its 26,073 clock pins (SRAMs included) between 459 and
487 ps at the slow corner and between 232 and 260 ps at the fast one, a
spread of 28 ps against the 80 ps target, and each bank's macros sit within
9 to 18 ps of the registers that feed them.

Hold repair did not converge. With a hold margin of 15 ps it counted 19,823
endpoints under the margin and stopped at its default cap of a fifth of the
instances::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
  inserting 14837 buffers

Almost every one of those endpoints is a scan-in pin. The chains are
stitched by location, so a link often joins flops behind two different clock
gates (queue entries of the same slice, for example ``g_entry[5]`` into
``g_entry[1]``). Their clocks part near the root, and the 5% early and late
derates on about 250 ps of parted latency at the fast corner take 15 to
35 ps of pessimism, against a QN to SI link of 38 ps with a hold time of
7 ps and 8 ps of uncertainty::

  u_fill_queue.g_slice[0].g_entry[0].data_q[3]$_DFF_P_/QN -> data_q[9]/SI
  clock reconvergence pessimism   -33.59
  library hold time                 7.15
  slack                             7.46 (MET, after repair)

With the margin cut to 5 ps the cap was reached again and hold was left
failing. The fix was to raise the cap to 40% of the instances
(``cts(hold_buffer_percent)``), which let the repair finish.

==============================  ===========  ============  ===========  ==========
Run                             Hold cells   Hold slow     Hold fast    Setup slow
==============================  ===========  ============  ===========  ==========
margin 15 ps, cap 20%           14,837       +22.9 ps      +8.7 ps      -80.5 ps
margin 5 ps, cap 20%            14,837       -14.9 ps      -9.4 ps      -80.5 ps
margin 5 ps, cap 40%            15,150       +14.7 ps      +7.5 ps      -80.5 ps
==============================  ===========  ============  ===========  ==========

Slacks are from placement estimates with propagated clocks. The hold cells
add about 1,400 um2, so utilization by the floorplan's measure rose from
49.9% to 55.0%.

What stays open: about 15,000 hold cells are a large price for scan links.
Stitching each chain within the flops of one clock gate, or ordering the
links so that a chain crosses between gate groups rarely, would remove most
of them; that is a change to the placement stage and was not tried. The
setup miss in the table is the ``fill_valid`` input into the root fill-side
clock gate, whose clock pin is reached about 370 ps before the registers; the
routing record covers it.
