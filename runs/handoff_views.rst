Hand-off views of the frozen layouts
====================================

``make handoff-final`` and ``make handoff-base`` wrote the abstract, the constraints of both modes and one
timing view a corner from the layouts built with the hold repair change (commit 7c1467a), each in a router
session of its own (about 50 s a revision). GDS, DEF, netlist and SPEF are copied beside them into
build/REV/handoff.

One corner a session
--------------------

The timing views were checked for corner-distinct figures, since a session with several corners loaded gives
the fast view the slow corner's clock-to-output. Figures of the final revision, first entry of each table
(smallest input slew and load):

================================================  ==========  ==========  ==========
arc                                               SS          TT          FF
================================================  ==========  ==========  ==========
``clk_core`` to ``rd_rsp_valid``, rise            666.9 ps    482.2 ps    374.5 ps
``fill_valid`` hold against ``clk_core``          297.2 ps    220.7 ps    175.7 ps
``fill_valid`` setup against ``clk_core``         -61.1 ps    -53.5 ps    -49.1 ps
``clk_core`` tree, max                            423.0 ps    312.3 ps    253.4 ps
``clk_fabric`` tree, max                          106.1 ps    77.9 ps     62.2 ps
================================================  ==========  ==========  ==========

The large hold figure and the negative setup at ``fill_valid`` are the clock tree's insertion delay, which
the view keeps inside the block. The views hold 4,728 timing arcs each. The writer reported that it leaves
out exceptions with ``-through`` or ``-to``, so the reset bounds and the crossings' exceptions relax no arc of
the views.

Checks on the rules
-------------------

The timing views come from the functional SDC with the port driving cell taken out. The rule stops when the
environment file could not be swapped in, or when a ``set_driving_cell`` is left. Both were seen to fail on a
scratch copy of the repository: with a ``set_driving_cell`` appended to the functional SDC the rule printed
``views.sdc: a driver is left``, and with the ``source`` line of the environment changed it printed
``views.sdc: environment not replaced``. Each view rule also stops on a missing clock, cell, macro or arc in
its output, and the timing views on a constraint that matches nothing, with the same log scan as the layout
stages.

The views were later read back by a one-instance top, and every compared port came within 8 ps of the block's
own at SS and FF (runs/handoff_readback.rst). Not checked: the ``rebuilt`` check of sign-off is not
configured, because the views are not committed.
