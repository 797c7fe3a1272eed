Budget reference registers: one pick in the flow and in sign-off
================================================================

Every port budget counts from a reference register, the one that ``at_mean_arrival`` picks nearest the mean
clock arrival. In release 1.0 the layout and sign-off picked different registers on the same layout, and the
ECO gave every registered input 20 ps of extra hold margin to cover the difference. Hold repair then padded the
port stems, which cost setup on the token path (7.2 ps at SS on ``tok_free_valid`` into
``u_fill_ctrl.fill_ready_q``) and most of the final's 3,159 hold cells.

Why the picks differed
----------------------

Three things differ between the two sessions that run the helper.

- Corners. Sign-off loads one corner a session and so picks at each corner the register nearest that corner's
  mean. The layout stages load the slow and fast corners together, and the helper then takes the register that
  is nearest at both at once.
- The helper itself. The router lacks OpenSTA's inner commands, so the sign-off command's SDC helper gives it a
  version built from public commands. It reads each rising-edge flop's arrival from ``report_arrival``, where
  OpenSTA's version takes every register clock pin with an active edge (26,057 sinks of ``clk_core`` on the
  final) and the midpoint of its early and late latency.
- Extraction. Since 3dca3e0 the stages extract as sign-off does, so this no longer differs.

On the routed final of release 1.0 the picks were:

==========================================  ===================================================================
session                                     ``clk_core`` pick
==========================================  ===================================================================
sign-off, SS                                ``g_bank[6].u_bank.g_merge.mask_q[7]``
sign-off, FF                                ``g_bank[5].u_bank.rd_word[49]``
router, SS and FF loaded (the layout)       ``u_fill_queue.g_slice[5].g_entry[10].g_group[0].data_q[22]``
router, SS alone (the read-back)            ``u_fill_queue.g_slice[6].g_entry[7].g_group[0].data_q[23]``
router, FF alone (the read-back)            ``g_bank[5].u_bank.rd_word[81]``
OpenROAD, SS alone, on the flow's SPEF      ``g_bank[6].u_bank.g_merge.mask_q[7]``
OpenROAD, FF alone, on the flow's SPEF      ``g_bank[5].u_bank.rd_word[49]``
==========================================  ===================================================================

The ``clk_fabric`` picks behaved the same way. By the midpoints that sign-off ranks with, all these registers lie
within 0.03 ps of the mean at their own corner (sign-off's sink list of the release run, timing/func/SS and FF).
The budgets, however, count from the late arrival at the reference pin for ``-max`` and from the early one for
``-min``, and registers with the same midpoint differ in their early-to-late spread by several picoseconds. So
a different pick moved the budgets although every pick was "nearest the mean". In an OpenROAD session of each
corner on the release's final DEF and SPEF, the layout's pick arrived at 360.12:423.79 ps (early:late) at SS and
212.48:247.05 ps at FF, sign-off's SS pick at 365.06:418.91 ps and its FF pick at 214.52:245.02 ps. The
layout's ``-max`` budgets thus started 4.9 ps later than sign-off's at SS, and its ``-min`` budgets 2.0 ps
earlier at FF. Since OpenROAD's
session on the flow's own SPEF picks exactly sign-off's registers, the helper and the corners made the
difference, not the wires.

What changed
------------

- From the clock tree on, each stage has OpenROAD pick the register of each corner in a session of that corner
  alone (``flow/references.tcl``, ``pick_port_references``): on placement estimates after the tree is built, and
  on the extracted wires after routing and in the final stage. The functional constraints count the ``-max``
  budgets from the slow corner's pick and the ``-min`` budgets from the fast corner's
  (``port_reference_pins``). Each stage prints its picks with their arrivals at both corners.
- The ECO's extra hold margin on registered inputs, ``eco(port_hold_margin)``, drops from 20 to 1 ps.
- Hold repair may size a port's input buffer into a delay cell, which delays every branch behind the port. The
  router's hold repair does so even when the buffer is marked ``dont_touch``. The ECO now checks every such stem
  and, where a branch has less than 30 ps of setup slack, gives the stem its plain buffer back and repairs hold
  on the branches again (``mend_delay_stems``). The port wires themselves are kept free of hold cells.
- Inputs whose only loads after placement are buffers get no port buffer from ``buffer_ports``. Those whose
  nearest load lies over 10 um from the pin now get one at the pin (runs/handoff_readback.rst says why).

Trials
------

Trial 1 was run on the tree of b6b7a33 with these changes, as later committed in 6e506db to c286f4d
(``make -j2 final-final final-base``, then ``signoff run signoff/tbs_REV.toml --only slack,electrical`` with its
own ``--out``). Trial 2 rebuilt the layouts from the clock tree with the same scripts and gave the same stage
figures. Sign-off figures are trial 1's, read-back figures trial 2's (``make readback-final readback-base``).

==============================================  ==================  ==================  ==================  ==================
figure                                          final, 1.0          final, trial 1      base, 1.0           base, trial 1
==============================================  ==================  ==================  ==================  ==================
sign-off setup, every mode and corner           7.2 ps              45.7 ps             30.4 ps             81.7 ps
sign-off hold, every mode and corner            6.06 ps             6.11 ps             6.06 ps             6.02 ps
sign-off worst hold from an input port, FF      n/a                 7.45 ps             n/a                 7.76 ps
flow setup at SS, final stage                   12.5 ps             44.9 ps             32.1 ps             20.5 ps (a)
flow hold at FF, final stage                    6.08 ps             6.11 ps             6.04 ps             6.07 ps
hold cells, tree / routing / ECO                2,556 / 217 / 386   2,471 / 173 / 74    4,005 / 653 / 299   3,602 / 404 / 56
hold cells in all                               3,159               2,718               4,957               4,062
port stems that are delay cells                 729                 791                 n/a                 532
of them with a branch under 30 ps of setup      n/a                 0                   n/a                 0
cell area, final stage                          14,533 um2          14,364 um2          13,180 um2          12,848 um2
==============================================  ==================  ==================  ==================  ==================

(a) ``rd_req_half`` into ``rd_req_ready``, an input straight to an output. Sign-off reads that path at 132.5 ps
(TT) and above its 81.7 ps worst at SS, since both ends count from the same reference pin and it credits the
shared clock path, which the router's timer does not.

The flow's own figures by stage (build/REV/layout/cts.log and eco.log; 1.0 from its release run, the trial
from trial 2, which gave trial 1's figures). The ECO's hold before repair counts the extra port margin.

==================================  ==============  ==============  ==============  ==============
flow figure                         final, 1.0      final, trial    base, 1.0       base, trial
==================================  ==============  ==============  ==============  ==============
tree stage setup, SS                9.7 ps          28.3 ps         4.4 ps          18.0 ps
tree stage hold, FF                 5.15 ps         4.62 ps         5.02 ps         5.03 ps
tree stage hold cells               2,465           2,405           3,688           3,352
ECO hold before repair              -19.5 ps        1.39 ps         -22.4 ps        0.70 ps
ECO cells added                     386             74              299             56
ECO setup after repair, SS          12.5 ps         44.9 ps         32.1 ps         24.8 ps (a)
==================================  ==============  ==============  ==============  ==============

Worst sign-off paths of trial 1, functional mode:

========  ======  =============================================================================  ========
revision  corner  path                                                                           slack
========  ======  =============================================================================  ========
final     SS      ``u_cdc.g_counter[0].value[1]`` to ``u_cdc.g_counter[0].value[31]``, setup     45.7 ps
final     SS      ``tok_free_valid`` to ``u_token.tok_full_valid``, setup                        55.5 ps
final     FF      ``u_fill_queue`` entry to entry (scan link), hold                               6.1 ps
final     FF      ``fill_data[774]`` to ``u_fill_in.data_q[774]``, hold                          7.4 ps
base      SS      ``fill_data[674]`` to ``u_fill_in.data_q[674]``, setup                         81.7 ps
base      FF      ``u_fill_queue`` entry to entry (scan link), hold                               6.0 ps
base      FF      ``tok_free_valid`` to ``u_token.ret_pend[1]``, hold                            7.8 ps
========  ======  =============================================================================  ========

In release 1.0 the final's worst setup path at SS was ``tok_free_valid`` into ``u_fill_ctrl.fill_ready_q`` at
7.2 ps, whose first cell was a 97 ps ``HB3xp67`` on the port stem. In the trials the port's stem is a plain
buffer (``BUFx3``, trial 2's final DEF) and the path is no longer among the worst.

The margin that remains
-----------------------

With the picks equal, the ports' hold at FF in sign-off came out 7.45 ps (final) and 7.76 ps (base) at worst,
above the 7 ps that the ECO aims at for them (6 ps and the 1 ps port margin), and the flow's overall hold
slack came within 0.05 ps of sign-off's on both revisions. The 1 ps margin covers the
difference that is left between the two timers at the ports.

The stem check and its repair
-----------------------------

No delay-cell stem of either revision had a branch under 30 ps of setup, so the repair did nothing in the
layouts. To see it work, the ECO stage of trial 1's final was run again on a copy of its routed database with
the floor raised to 80 ps (no stem under it) and to 200 ps. At 200 ps it gave 716 stems their plain buffer
back, repaired hold on their branches with 61 more cells than the ECO otherwise adds (135 against 74), left 74
stems as delay cells, and ended at 5.25 ps of hold at FF and 44.9 ps of setup. Those copies were not kept.

Still open
----------

- The base keeps 4,062 hold cells against the goal of under 3,000. About 1,900 pad the SRAM inputs, which the
  base writes straight from its registers, and the rest mostly the fill ports at the fast corner.
- At the clock tree the picks rest on OpenROAD's placement estimates, which differ from the router's by a few
  picoseconds of clock arrival, and the ECO uses the routing stage's picks. On trial 1's base the final stage
  picked another register at SS than the routing stage, one whose late arrival lies 2.1 ps later; the
  difference reaches only setup, where the base has 81.7 ps.
