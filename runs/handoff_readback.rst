Read-back of the hand-off views
===============================

The hand-off views that ``make signoff`` built from a clean checkout at 71e2c4a were read back by a
one-instance top at commit 88ba9e0, whose flow, constraints and scripts are those of 71e2c4a, with
``make readback-final readback-base`` and then ``make readback-selftest``. The databases, SPEF files and
views were copies from that build, and make was given ``-o`` for ``final.odb`` and ``final.spef`` of both
revisions, so it rebuilt neither layouts nor views. Each revision took four router sessions of four threads,
block and top at SS and at FF, and both revisions together took 35 s.

Applying the budgets
--------------------

The first top, at commit 878ea8d on the views of 7c1467a, read the functional constraints with ideal clocks.
Its slacks were off by the clock insertion, because the router's timer, like OpenSTA, takes the view's
clock-tree arcs off at the block's clock pin when the clock is ideal (OpenSTA printed a ``macro clock tree
delay`` of -357.97 ps on ``clk_core`` at SS on those views). Network latency on the block's pin did not help
either, since a pin with a latency is timed as ideal too.

The top runs with propagated clocks, so the block's pin sees only the ``BUFx4_ASAP7_75t_R`` driver of the
clock port (14.2 to 21.5 ps at SS in this run), as in the block's own run. The budgets count from the
block's reference register, which the top doesn't have, so each input and output delay is moved by that
register's arrival in the block's run. The worst setup path of the final at SS then reads:

::

     0.00    0.00   clock network delay (propagated)
   788.22  788.22 v input external delay
     6.91  795.14 v tok_free_half (in)
     0.00  795.14 v u_block/tok_free_half (intrados_tbs)
   ...
    18.41  927.50 ^ clk_core (in)
   -27.00  900.50   clock uncertainty
   -95.91  804.59   library setup time
           804.59   data required time
             9.45   slack (MET)

The input delay is the 365 ps token budget plus the reference register's late arrival (423.2 ps). The
block's own figure for this path is 8.67 ps. On the outputs the block's run credits the clock path that the
launching register shares with the reference register (up to 34.2 ps at ``scan_out[38]``, final, SS). A
register outside the block has no such share, so the comparison uses the block's slacks without that credit.

Port slacks
-----------

Worst slack of each interface, block without the output credit and top, in ps. The resets are not compared,
because the views hold a setup arc to the clock where the block has a bound from the port. Their rows give
the block's slack against that bound and the top's against the view's arc.

.. list-table:: final
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_*`` in
     - 362.4 / 362.7
     - 67.1 / 66.4
     - 627.6 / 628.0
     - 26.8 / 26.0
   * - ``ahb_*`` out
     - 351.7 / 350.0
     - 152.3 / 153.0
     - 622.8 / 621.7
     - 67.9 / 68.7
   * - ``fill_*`` in
     - 39.4 / 40.6
     - 57.5 / 56.0
     - 232.8 / 234.1
     - 24.8 / 23.1
   * - ``fill_ready``
     - 120.1 / 118.4
     - 138.5 / 139.7
     - 255.5 / 253.3
     - 79.7 / 81.0
   * - ``rd_req_*`` in
     - 55.4 / 55.1
     - 11.2 / 11.3
     - 140.3 / 140.0
     - 10.4 / 10.4
   * - ``rd_req_ready``
     - 55.4 / 55.1
     - 11.2 / 11.3
     - 140.3 / 140.0
     - 10.4 / 10.4
   * - ``rd_rsp_*``
     - 109.2 / 106.8
     - 86.8 / 87.9
     - 337.1 / 334.9
     - 25.8 / 26.9
   * - ``tok_*`` in
     - 8.7 / 9.5
     - 68.9 / 67.7
     - 239.9 / 240.9
     - 31.8 / 30.4
   * - ``tok_*`` out
     - 119.7 / 118.0
     - 102.5 / 103.3
     - 305.5 / 303.2
     - 40.8 / 41.9
   * - ``scan_in``
     - 475.9 / 476.8
     - 84.6 / 83.4
     - 638.7 / 639.8
     - 28.0 / 26.6
   * - ``scan_out``
     - 199.0 / 196.6
     - 100.7 / 101.8
     - 474.0 / 471.5
     - 41.8 / 42.8
   * - ``rst_core_n``
     - 1228.0 / 1595.8
     - -
     - 1528.9 / 1745.6
     - -
   * - ``rst_fabric_n``
     - 1529.1 / 1640.8
     - -
     - 1601.5 / 1667.0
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
     - 325.6 / 326.8
     - 69.2 / 67.7
     - 617.7 / 619.1
     - 30.8 / 29.0
   * - ``ahb_*`` out
     - 311.2 / 308.9
     - 196.0 / 197.4
     - 595.3 / 592.7
     - 86.2 / 87.9
   * - ``fill_*`` in
     - 44.4 / 45.1
     - 48.7 / 47.6
     - 210.3 / 211.0
     - 25.3 / 24.3
   * - ``fill_ready``
     - 88.9 / 86.7
     - 151.6 / 152.4
     - 211.0 / 209.3
     - 100.7 / 101.4
   * - ``rd_req_*`` in
     - 37.6 / 37.3
     - 24.3 / 24.4
     - 126.4 / 126.1
     - 12.9 / 12.9
   * - ``rd_req_ready``
     - 37.6 / 37.3
     - 24.3 / 24.4
     - 126.4 / 126.1
     - 12.9 / 12.9
   * - ``rd_rsp_*``
     - 112.5 / 110.1
     - 80.9 / 81.7
     - 307.3 / 305.7
     - 29.7 / 30.2
   * - ``tok_*`` in
     - 28.2 / 28.7
     - 73.9 / 73.1
     - 245.2 / 245.8
     - 31.9 / 31.1
   * - ``tok_*`` out
     - 136.4 / 134.5
     - 89.9 / 90.6
     - 330.2 / 328.5
     - 30.8 / 31.3
   * - ``scan_in``
     - 471.5 / 472.1
     - 85.4 / 84.6
     - 633.9 / 634.4
     - 26.3 / 25.5
   * - ``scan_out``
     - 179.1 / 176.9
     - 103.7 / 104.4
     - 437.9 / 435.8
     - 42.1 / 42.5
   * - ``rst_core_n``
     - 533.0 / 902.4
     - -
     - 1200.3 / 1419.5
     - -
   * - ``rst_fabric_n``
     - 1390.9 / 1526.0
     - -
     - 1536.7 / 1617.3
     - -

Every compared port came within the 8 ps tolerance. The comparison printed, for the final at SS:

::

   not compared: rst_core_n setup, block 1228.0 ps against its set_max_delay, top 1595.8 ps against the view's setup arc
   not compared: rst_fabric_n setup, block 1529.1 ps against its set_max_delay, top 1640.8 ps against the view's setup arc
   untimed in both: setup at 33 ports (ahb_htrans[*], ahb_hwdata[*], scan_en, test_mode)
   unconstrained end at the top, bounded in the block: rst_core_n
   unconstrained end at the top, bounded in the block: rst_fabric_n
   largest difference: setup 2.84 ps, hold 1.55 ps, tolerance 8 ps
   pass readback SS: 2357 ports within 8 ps

The largest differences were in the base at SS: 4.7 ps for setup at ``scan_in[39]``, whose 18.5 fF port
wire reaches the top's driver as a lumped pin load, 4.3 ps at ``fill_data[9]``, and 3.7 ps for hold at
``ahb_hrdata[0]``. Every port of the final came within 2.8 ps. The base compared 2,229 ports, since its
``fill_mask`` reaches no register.

The reset rows set the bounds that the integration notes ask of a top. The top reads up to 369.4 ps more
slack than the block on ``rst_core_n`` and 135.1 ps more on ``rst_fabric_n``, both on the base at SS. Taken
off the block's bounds (1818.2 ps and 1666.7 ps) and rounded down, that gives 1440 ps and 1530 ps.

Against the earlier run
-----------------------

The earlier run was made at commit 878ea8d on the views of 7c1467a, before the split slice gates (f01c33f)
and the new hold margins (08b2e96).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - views of 7c1467a, at 878ea8d
     - views of 71e2c4a, at 88ba9e0
   * - largest difference, setup
     - 6.1 ps (``scan_in[39]``, final, SS)
     - 4.7 ps (``scan_in[39]``, base, SS)
   * - largest difference, hold
     - 5.8 ps (``ahb_hrdata[0]``, base, SS)
     - 3.7 ps (``ahb_hrdata[0]``, base, SS)
   * - worst setup at the top
     - 5.3 ps (``tok_*`` in, base, SS)
     - 9.5 ps (``tok_free_half``, final, SS)
   * - worst hold at the top
     - 18.7 ps (``rd_req_*``, final, FF)
     - 10.4 ps (``rd_req_half``, final, FF)
   * - ``rd_req_ready`` setup, final, SS
     - 29.7 ps
     - 55.1 ps
   * - reset differences, core and fabric
     - 370.6 ps (final, SS) and 106.3 ps (base, SS)
     - 369.4 ps and 135.1 ps (both base, SS)
   * - top bounds for ``rst_core_n`` and ``rst_fabric_n``
     - 1440 ps and 1560 ps
     - 1440 ps and 1530 ps
   * - self-test findings
     - 4,676, up to 548 ps apart
     - 4,591, up to 427 ps apart

In the release run (``make signoff SIGNOFF_FLAGS=--record`` at 4049892, clean checkout), whose layouts
extract their wires as sign-off does (runs/hold_extraction.rst), the read-back gave::

    final  SS  largest difference: setup 2.86 ps, hold 1.81 ps, tolerance 8 ps   pass readback SS: 2357 ports within 8 ps
    final  FF  largest difference: setup 2.41 ps, hold 1.59 ps, tolerance 8 ps   pass readback FF: 2357 ports within 8 ps
    base   SS  FAIL fill_data[24]: setup 176.7 ps at the top, 184.8 ps in the block (-8.1 ps)
               FAIL fill_data[9]: setup 173.5 ps at the top, 181.8 ps in the block (-8.4 ps)
               largest difference: setup 8.37 ps, hold 6.75 ps, tolerance 8 ps     FAIL readback SS: 2 findings
    base   FF  largest difference: setup 6.23 ps, hold 5.27 ps, tolerance 8 ps   pass readback FF: 2229 ports within 8 ps

The base's miss at SS stands as a miss (signoff/pending). Both ports reach input registers over long wires.
Sign-off's extraction, which the layouts now share, lumps more of a wire's capacitance at its far end, and the
view's lumped pin load departs further from the routed wire than it did on the router's own extraction (4.7
ps at most on the views of 71e2c4a). The top reads less setup slack and more hold slack than the block there,
so the view is pessimistic for setup and up to 6.8 ps optimistic for hold at SS; doc/integration.rst gives the
margin a top should keep. The tolerance was not changed.

Since 08b2e96 the port hold margin leaves out inputs with a path straight to an output port, so
``rd_req_half`` is no longer padded. Its hold slack fell and the setup of ``rd_req_ready`` rose, as that
change intended.

The cause of the base's miss
----------------------------

The release run's files were examined port by port. No fill input of the final differed by more than 5 ps at
either corner. On the base three did at SS (``fill_data[9]``, ``[24]`` and ``[6]``) and two at FF, and all three
had the same shape (their hold differences were +6.7, +6.4 and +5.0 ps at SS, the top reading more): no port buffer at all. Timing-driven global placement had put a ``BUFx4`` halfway to the
input registers, and ``buffer_ports`` passes over an input whose only loads are buffers. The port wire then ran
110 to 112 um to that buffer (13 to 19 fF, 1.5 kohm), and the view gives the port's driver that wire as a
lumped pin load.

==================  ===============  ================  ===================  ===============  ==============
port (base, SS)     first cell       pin to the cell   port wire, C and R   pin to register  top - block
==================  ===============  ================  ===================  ===============  ==============
``fill_data[9]``    ``BUFx4``        111.8 um          18.8 fF, 1,457 ohm   191 um           -8.4 ps setup
``fill_data[24]``   ``BUFx4``        110.2 um          17.5 fF, 1,500 ohm   184 um           -8.1 ps setup
``fill_data[6]``    ``BUFx4``        111.5 um          13.3 fF, 1,560 ohm   187 um           -5.5 ps setup
==================  ===============  ================  ===================  ===============  ==============

Over every timed fill input of the base at SS, the setup difference followed the port wire's capacitance (r =
-0.98) and its length (-0.95), and not the distance from the port buffer to the register (-0.06). Ports whose
buffer sits at the pin differ by about 0.7 ps whether their register is 40 or 274 um away, so a register placed
far from its pin is not the cause, and a band of fill registers under the pins would not have helped. The
residual of the view's load model is the uniform 0.7 to 1.5 ps on 2 to 4 um port wires. The final had four
inputs of the same kind with short wires (20 to 38 um), which differed by under 1 ps.

The clock tree stage now gives every input whose nearest load lies over 10 um from the pin a buffer at the pin
(65 ports on the base, 10 on the final, in trial 1 of runs/reference_registers.rst), and hold repair keeps its
cells off the port wires. The trial's read-back (``make readback-final readback-base`` on the layouts of trial
2) gave:

======== ======  ========================  ========================  ===============================
revision corner  largest difference, 1.0   largest difference, now   fill inputs, top - block, now
======== ======  ========================  ========================  ===============================
final    SS      2.86 setup, 1.81 hold     2.99 setup, 1.70 hold     +1.1 to +1.3 setup, -1.7 to -1.6 hold
final    FF      2.41 setup, 1.59 hold     2.53 setup, 1.80 hold     +1.3 to +1.4 setup, -1.8 to -1.7 hold
base     SS      8.37 setup, 6.75 hold     2.88 setup, 2.64 hold     +0.9 to +1.3 setup, -1.6 to -1.3 hold
base     FF      6.23 setup, 5.27 hold     2.45 setup, 1.83 hold     +1.1 to +1.3 setup, -1.6 to -1.4 hold
======== ======  ========================  ========================  ===============================

The fill inputs' view now reads 0.9 to 1.4 ps more setup slack and 1.3 to 1.8 ps less hold slack than the
block, so it is no longer optimistic for hold anywhere on them.

In the release run of 1.0.1 (``make signoff SIGNOFF_FLAGS=--record`` at 5e03347, clean checkout,
runs/signoff_release_1_0_1.rst) every compared port of both revisions came within the tolerance::

    final  SS  largest difference: setup 2.62 ps, hold 1.18 ps, tolerance 8 ps   pass readback SS: 2357 ports within 8 ps
    final  FF  largest difference: setup 1.89 ps, hold 1.15 ps, tolerance 8 ps   pass readback FF: 2357 ports within 8 ps
    base   SS  largest difference: setup 2.40 ps, hold 1.46 ps, tolerance 8 ps   pass readback SS: 2229 ports within 8 ps
    base   FF  largest difference: setup 2.08 ps, hold 1.54 ps, tolerance 8 ps   pass readback FF: 2229 ports within 8 ps

The largest difference of each interface in the release runs of 1.0 and 1.0.1 (the ``diff`` columns of
compare_SS.txt and compare_FF.txt), setup then hold:

.. list-table:: Largest difference of top and credit-free block by interface, ps (setup / hold)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - interface
     - final SS: 1.0, then 1.0.1
     - final FF: 1.0, then 1.0.1
     - base SS: 1.0, then 1.0.1
     - base FF: 1.0, then 1.0.1
   * - ``ahb_*`` input
     - 0.4 / 0.7, 0.4 / 0.8
     - 0.5 / 0.9, 0.6 / 1.0
     - 1.1 / 1.5, 0.8 / 1.2
     - 1.3 / 1.8, 0.9 / 1.4
   * - ``ahb_*`` output
     - 1.6 / 0.7, 1.8 / 0.8
     - 1.3 / 0.7, 1.4 / 0.9
     - 2.4 / 3.8, 2.2 / 1.2
     - 2.5 / 1.6, 2.1 / 1.2
   * - ``fill_*`` input
     - 1.2 / 1.5, 0.9 / 1.2
     - 1.2 / 1.6, 0.9 / 1.2
     - 8.4 / 6.7, 0.9 / 1.0
     - 6.2 / 5.3, 0.7 / 0.9
   * - ``fill_*`` output
     - 1.7 / 1.2, 1.9 / 0.6
     - 2.2 / 1.2, 1.5 / 0.5
     - 2.2 / 0.6, 2.1 / 0.6
     - 1.6 / 0.6, 1.5 / 0.5
   * - ``rd_*`` input
     - 1.1 / 1.4, 0.7 / 0.9
     - 1.2 / 1.5, 0.7 / 1.0
     - 0.6 / 0.9, 0.5 / 0.9
     - 0.7 / 1.0, 0.6 / 0.9
   * - ``rd_*`` output
     - 2.3 / 1.2, 2.6 / 0.9
     - 2.2 / 1.2, 1.9 / 0.8
     - 2.4 / 0.7, 2.4 / 0.7
     - 1.7 / 0.7, 1.6 / 0.6
   * - ``scan_*`` input
     - 2.1 / 1.8, 0.9 / 1.2
     - 2.3 / 1.6, 0.8 / 1.1
     - 5.4 / 4.2, 1.1 / 1.5
     - 4.2 / 2.9, 1.1 / 1.5
   * - ``scan_*`` output
     - 2.9 / 1.2, 2.5 / 0.9
     - 2.4 / 1.2, 1.8 / 0.8
     - 2.3 / 1.4, 2.2 / 0.7
     - 2.4 / 1.5, 2.0 / 1.1
   * - ``tok_*`` input
     - 0.8 / 1.1, 0.6 / 1.0
     - 0.9 / 1.3, 0.6 / 1.0
     - 0.5 / 0.8, 0.5 / 0.8
     - 0.6 / 0.8, 0.5 / 0.8
   * - ``tok_*`` output
     - 2.1 / 1.2, 2.0 / 0.9
     - 2.3 / 1.2, 1.8 / 0.7
     - 2.2 / 0.7, 2.1 / 0.3
     - 1.6 / 0.6, 1.2 / 0.6

On the inputs of 1.0.1 the views read at most 0.9 ps more setup slack and 0.5 ps more hold slack than the
block, where 1.0's base read up to 6.8 ps more hold slack on ``fill_data[9]``. doc/integration.rst now asks a top
for 1 ps of margin on the inputs, in place of 7 ps on the base's fill inputs.

Failures seen
-------------

Each bad input was made in the build folder and not kept. Only the self-test was repeated on the views of
71e2c4a. The other three rows come from the earlier run at 878ea8d on the views of 7c1467a.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - outcome
   * - the FF view read in an SS session (``make readback-selftest``, views of 71e2c4a)
     - ``FAIL readback SS: 4591 findings``, up to 427 ps apart
   * - the SS view of the final with the setup arc of ``fill_valid`` removed (earlier run)
     - ``FAIL fill_valid: setup not timed at the top (block 59.7 ps)``
   * - the SS view cut off after 3 MB (earlier run)
     - the session stopped at ``STA-0164 ... syntax error``, so the rule stops
   * - the SS view without the pin ``tok_free_half`` (earlier run)
     - the session stopped at ``the timing view lacks 1 pins of the abstract: u_block/tok_free_half``

Not checked
-----------

The TT views were not read back, and no view holds scan shift. The reference arrivals that move the budgets
come from the block's own run, so the read-back does not check them apart from it. The reset pins are accepted
as unconstrained ends at the top by name, and their setup is listed without a limit. The block's figures here
come from the layout's own extraction, not from sign-off's, and the sign-off record of these layouts had not
been written when this ran. The tolerance is the same at both corners, and a view that counted the clock
port's driver twice would be off by less than 10 ps at FF (6.5 to 9.8 ps in this run's reports), so only the
SS comparison would catch that fault for certain.
