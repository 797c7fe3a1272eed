Queue depth from the first synthesis
====================================

Both revisions were synthesized at the package's ``FILL_QUEUE_DEPTH`` of 16,
then the final revision at 18, 19, 20 and 24, with the depth overridden for
the run alone (``make synth-final DEPTH=N``, outputs in
``build/REVISION/synth_depthN``). The RTL is the working tree on top of
commit 81e5ab9, in which ``tbs_fill_ctrl``, ``tbs_read_ctrl``,
``tbs_scoreboard`` and ``tbs_token`` and the top's body were not yet
committed. Every run used the slow corner, ``constraints/func.sdc`` and the
settings of ``tools/synth.tcl``. Cells are standard cells without the 16
SRAMs. Slack is the synthesis report's, with ideal clocks and wires by
fan-out, so it is an estimate.

========  =====  ======  ======  =========  ======  =======  ==========  =========  =======
Revision  Depth  Cells   Flops   Logic      Inv.    Buffers  Area (um2)  SLVT       WNS (ps)
========  =====  ======  ======  =========  ======  =======  ==========  =========  =======
base      16     42,238  21,503  16,426     4,021   108      8,692.5     2.2%       -21.6
final     16     48,618  23,841  21,260     3,223   114      9,836.0     0.3%       -103.0
final     18     51,026  26,189  21,155     3,373   111      10,578.4    1.9%       -38.9
final     19     53,416  27,363  22,340     3,399   107      11,051.8    1.8%       -25.4
final     20     54,658  28,537  22,393     3,398   114      11,467.6    1.9%       -58.3
final     24     60,638  33,233  23,735     3,305   113      13,093.5    1.5%       -49.8
base      18     44,289  23,593  16,484     3,908   106      9,360.1     2.1%       -20.1
========  =====  ======  ======  =========  ======  =======  ==========  =========  =======

Logic counts every cell that is not a flop, clock gate, buffer or inverter.
The clock gates, which come from the RTL alone, number 180 at depth 16 and
nine more for each further entry. Each synthesis took 11 to 15 s.

A depth of 18 brings the final revision nearest 52,000 cells (51,026, while
19 gives 53,416), and the base then lands at 44,289 cells, 13% below the
final. The cell count does not grow evenly with depth (1,200 cells for each
entry from 16 to 18, 1,800 from 18 to 20), so the choice rests on these runs
and not on a straight line through them.
