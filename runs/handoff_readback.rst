Read-back of the hand-off views
===============================

The hand-off views of both revisions (layouts and views of commit 7c1467a) were read back by a one-instance
top at commit 878ea8d with ``make readback-final readback-base readback-selftest``. Each revision took four
router sessions of four threads, block and top at SS and at FF, about 20 s in all. The databases and views
were copies of those built at 7c1467a, so make was given ``-o`` for ``final.odb`` and ``final.spef`` and
rebuilt neither layouts nor views.

Applying the budgets
--------------------

The first top read the functional constraints with ideal clocks. Its slacks were off by the clock insertion,
because the router's timer, like OpenSTA, takes the view's clock-tree arcs off at the block's clock pin when
the clock is ideal (OpenSTA prints ``macro clock tree delay`` of -357.97 ps on ``clk_core`` at SS). Network
latency on the block's pin did not help either, since a pin with a latency is timed as ideal too.

The top now runs with propagated clocks, so the block's pin sees only the ``BUFx4_ASAP7_75t_R`` driver of the
clock port (15.9 to 18.7 ps at SS), as in the block's own run. The budgets count from the block's reference
register, which the top doesn't have, so each input and output delay is moved by that register's arrival in
the block's run. The worst setup path of the final at SS then reads:

::

   764.47  764.47 ^ input external delay
     5.99  770.46 ^ rd_req_half (in)
   148.35  918.81 ^ u_block/rd_req_ready (intrados_tbs)
   ...
    66.42  948.51   output external delay
           948.51   data required time
            29.70   slack (MET)

The block's own figure for this path is 29.99 ps. On the outputs the block's run credits the clock path that
the launching register shares with the reference register (39.2 ps at ``tok_full_tile[0]``, final, SS). A
register outside the block has no such share, so the comparison uses the block's slacks without that credit.

Port slacks
-----------

Worst slack of each interface, block without the output credit and top, in ps. The resets are not compared,
because the views hold a setup arc to the clock where the block has a bound from the port.

.. list-table:: final
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_*`` in
     - 384.7 / 384.5
     - 72.2 / 72.2
     - 639.3 / 639.3
     - 27.7 / 27.5
   * - ``ahb_*`` out
     - 372.3 / 371.6
     - 154.7 / 154.9
     - 629.8 / 629.2
     - 68.0 / 68.3
   * - ``fill_*`` in
     - 53.2 / 54.1
     - 60.0 / 59.0
     - 221.7 / 222.4
     - 25.7 / 24.6
   * - ``fill_ready``
     - 115.8 / 114.0
     - 154.4 / 155.2
     - 240.5 / 238.7
     - 83.6 / 84.3
   * - ``rd_req_*`` in
     - 30.0 / 29.7
     - 41.0 / 41.2
     - 123.9 / 123.7
     - 18.6 / 18.7
   * - ``rd_req_ready``
     - 30.0 / 29.7
     - 41.0 / 41.2
     - 123.9 / 123.7
     - 18.6 / 18.7
   * - ``rd_rsp_*``
     - 85.6 / 83.3
     - 85.0 / 85.8
     - 307.5 / 305.6
     - 31.9 / 32.6
   * - ``tok_*`` in
     - 34.0 / 34.5
     - 55.8 / 54.9
     - 248.4 / 249.1
     - 25.8 / 24.9
   * - ``tok_*`` out
     - 222.3 / 220.4
     - 84.9 / 85.4
     - 363.9 / 362.5
     - 28.8 / 29.3
   * - ``scan_in``
     - 466.9 / 467.5
     - 81.4 / 80.4
     - 636.7 / 637.3
     - 25.7 / 24.6
   * - ``scan_out``
     - 170.8 / 168.5
     - 91.0 / 91.4
     - 448.4 / 446.6
     - 32.4 / 32.9
   * - ``rst_core_n``
     - 1160.9 / 1531.5
     - -
     - 1499.7 / 1715.9
     - -
   * - ``rst_fabric_n``
     - 1520.4 / 1621.0
     - -
     - 1596.5 / 1655.5
     - -

.. list-table:: base
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_*`` in
     - 415.1 / 415.1
     - 60.7 / 60.5
     - 650.3 / 650.4
     - 24.8 / 24.6
   * - ``ahb_*`` out
     - 368.7 / 368.1
     - 148.0 / 148.4
     - 617.6 / 616.8
     - 65.2 / 65.6
   * - ``fill_*`` in
     - 46.2 / 47.2
     - 42.4 / 41.1
     - 210.7 / 211.7
     - 21.0 / 19.6
   * - ``fill_ready``
     - 69.5 / 67.5
     - 156.6 / 157.3
     - 238.5 / 236.5
     - 84.7 / 85.7
   * - ``rd_req_*`` in
     - 19.5 / 19.3
     - 44.5 / 44.6
     - 117.1 / 116.9
     - 20.1 / 20.1
   * - ``rd_req_ready``
     - 19.5 / 19.3
     - 44.5 / 44.6
     - 117.1 / 116.9
     - 20.1 / 20.1
   * - ``rd_rsp_*``
     - 116.0 / 113.9
     - 83.9 / 84.9
     - 329.0 / 327.1
     - 35.4 / 36.3
   * - ``tok_*`` in
     - 4.7 / 5.3
     - 63.8 / 62.6
     - 239.1 / 239.9
     - 27.4 / 26.1
   * - ``tok_*`` out
     - 98.7 / 96.6
     - 90.2 / 90.9
     - 277.6 / 275.6
     - 32.2 / 33.0
   * - ``scan_in``
     - 470.4 / 471.5
     - 78.2 / 77.2
     - 636.6 / 637.7
     - 23.3 / 22.1
   * - ``scan_out``
     - 178.4 / 176.0
     - 102.0 / 102.7
     - 464.7 / 462.8
     - 39.0 / 39.8
   * - ``rst_core_n``
     - 1257.6 / 1626.7
     - -
     - 1542.0 / 1763.4
     - -
   * - ``rst_fabric_n``
     - 1536.8 / 1643.1
     - -
     - 1605.1 / 1667.3
     - -

Every compared port came within the 8 ps tolerance. The comparison printed, for the final at SS:

::

   not compared: rst_core_n setup, block 1160.9 ps against its set_max_delay, top 1531.5 ps against the view's setup arc
   untimed in both: setup at 33 ports (ahb_htrans[*], ahb_hwdata[*], scan_en, test_mode)
   unconstrained end at the top, bounded in the block: rst_core_n
   largest difference: setup 6.08 ps, hold 4.88 ps, tolerance 8 ps
   pass readback SS: 2357 ports within 8 ps

The largest differences were 6.1 ps for setup at ``scan_in[39]`` (final, SS), whose 18 fF port wire reaches
the top's driver as a lumped pin load, and 5.8 ps for hold at ``ahb_hrdata[0]`` (base, SS). The base compared
2,229 ports, since its ``fill_mask`` reaches no register.

Failures seen
-------------

Each bad input was made in the build folder and not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - outcome
   * - the FF view read in an SS session (``make readback-selftest``)
     - ``FAIL readback SS: 4676 findings``, up to 548 ps apart
   * - the SS view of the final with the setup arc of ``fill_valid`` removed
     - ``FAIL fill_valid: setup not timed at the top (block 59.7 ps)``
   * - the SS view cut off after 3 MB
     - the session stopped at ``STA-0164 ... syntax error``, so the rule stops
   * - the SS view without the pin ``tok_free_half``
     - the session stopped at ``the timing view lacks 1 pins of the abstract: u_block/tok_free_half``

Not checked
-----------

The TT views were not read back, and no view holds scan shift. The reference arrivals that move the budgets
come from the block's own run, so the read-back does not check them apart from it. The reset pins are accepted
as unconstrained ends at the top by name, and their setup is listed without a limit. The block's figures here
come from the layout's own extraction, not from sign-off's. The tolerance is the same at both corners, and a
view that counted the clock port's driver twice would be off by about 8 ps at FF, so only the SS comparison
would catch that fault for certain.
