Sign-off hold slack and the layout stages' extraction
=====================================================

The release run of 3595090 signed off the final with 2.8 ps of hold slack at FF, against the goal of at least
5 ps, where the flow's own final report had 6.1 ps. This record finds the cause of that gap, shows two trials,
and gives the change that was kept (3dca3e0, with its tool settings in 68f3e05).

All runs here rebuilt both revisions from a clean build folder with eight threads a stage (``make final-final
final-base``), and judged them with ``signoff run signoff/tbs_REV.toml --only slack,electrical`` (six cores,
its own ``--out``). Flow figures are from the final stage's report; sign-off figures from those runs.

Where the gap came from
-----------------------

The first trial (below) raised the ECO's hold margin to 9 ps. The final then signed off at 5.98 ps, but the base
stayed at 2.30 ps, on a path into an SRAM input that the flow reported at 9.02 ps::

    sign-off, func/FF:   g_bank[4].u_bank.data_q[4]/QN to g_bank[4].u_bank.u_sram_h0.u_macro/wd_in[4]
                         data arrival 323.5 ps, macro clock 276.1 ps, hold 50 ps, slack 2.3 ps
    flow, fast corner:   data arrival 322.4 ps, macro clock 268.1 ps, hold 50 ps, slack 9.0 ps

The data arrived within 1.1 ps in both; the SRAM's clock arrived 8 ps later in sign-off, over the three long
nets of the SRAM gate's branch (the bank's column is 60 um tall), with 4.3 ps on one buffer alone. Two probes
separated the timer from the wires, both on the same routed base:

- OpenSTA alone, with the same libraries, netlist and SDC, gave 9.05 ps on the flow's SPEF and 2.30 ps on
  sign-off's SPEF: the wires, not the timer, made the difference.
- The two SPEF files carry about the same total resistance and capacitance, but the router's extraction cuts
  each wire into short segments with its capacitance spread along them and grounds every coupling, where
  OpenROAD's extractor (the one that sign-off runs, with the platform's rules and via resistances) lumps it at
  fewer nodes, more of it at the far end of a long wire, and keeps the couplings. On a clock net of 1.7 kohm
  that gives a few picoseconds a stage.
- Setting the via resistances in the router's session before its extraction left the slack unchanged
  (9.02 ps).

A margin can only guess at such a gap, which was 3.3 ps on the final's scan links and 6.7 ps on the base's SRAM
inputs. The change kept instead gives the layout stages the same wires that sign-off reads: the routing, ECO
and final stages write their DEF and extract it with OpenROAD's extractor, the platform's rules and its via
resistances, in a session of their own (``flow/extract.tcl``), and repair and report on that SPEF. The ECO's
hold margin stays at 6 ps. Extraction adds about 45 s a stage.

Trials
------

=====================================  ==========  ==========  ========  ========  =========  =========  ======
run (both revisions rebuilt)           revision    ECO hold    flow      sign-off  sign-off   cell area  kept
                                                   cells       hold FF   hold      setup      (um2)
=====================================  ==========  ==========  ========  ========  =========  =========  ======
router's extraction, ECO margin 6 ps   final       322         6.1 ps    2.8 ps    19.9 ps    14,529.3
(3595090, release run)                 base        232         6.1 ps    (a)       (a)        13,176.6
router's extraction, ECO margin 9 ps   final       692         9.1 ps    5.98 ps   17.6 ps    14,551.1   no
                                       base        629         9.1 ps    2.30 ps   25.4 ps    13,199.6
OpenROAD's extraction, margin 6 ps     final       386         6.08 ps   6.06 ps   7.2 ps     14,532.8   yes
(3dca3e0)                              base        299         6.04 ps   6.06 ps   30.4 ps    13,180.2
=====================================  ==========  ==========  ========  ========  =========  =========  ======

(a) the base's sign-off run of 3595090 had passed the slack check when the machine was restarted, and its
report was lost with the machine.

With OpenROAD's wires, the flow's hold slack and sign-off's agreed within 0.05 ps on both revisions, and both
revisions met the hold goal for 64 (final) and 67 (base) more ECO hold cells than the first row, where the 9 ps
margin cost 370 and 397 and still missed the base. Electrical passed on every run.

The final's setup slack in sign-off fell from 19.9 to 7.2 ps. Its worst path runs from ``tok_free_valid``
to ``u_fill_ctrl.fill_ready_q``, an input under a port budget that refers to the clock pin with the mean
arrival. The flow and sign-off picked different reference pins, whose arrivals are 5.3 ps apart (413.6 ps in
the flow, 418.9 ps in sign-off), so the flow's 12.5 ps became 7.2 ps. The ECO's setup margin of 10 ps covers
this, and setup stays met in every mode and corner; it is the thinnest figure of the release and is listed in
the README.

Hold cells, by stage (``scripts/cell_origin.py`` on the rebuilt layouts of 3dca3e0):

==============  ==========  =============  =====  =====  ==================
revision        tree stage  routing stage  ECO    total  before (3595090)
==============  ==========  =============  =====  =====  ==================
final           2,556       217            386    3,159  3,095
base            4,005       653            299    4,957  4,890
==============  ==========  =============  =====  =====  ==================

Bank local skew, from the final stage's report on OpenROAD's wires, is 36.2 ps in the final and 39.4 ps in the
base (34.9 and 34.6 ps on the router's wires at 3595090), against the plan's goal of 15 ps. Hold repair covers
it, as the hold slack shows.

What this does not settle
-------------------------

- The goal of fewer than 3,000 hold cells stays missed (3,159 and 4,957), for the reasons given in
  runs/clock_gate_split.rst.
- Only the slack and electrical checks ran in these trials; the release run's record (runs/signoff_release.rst)
  holds the whole sign-off of the kept flow.
