Sign-off time-outs: the constraint audit
========================================

The longest session of a sign-off run is the constraint audit of each mode at SS, which the checks ``sdc``,
``exceptions``, ``clocks`` and ``constrained`` read. Its default time-out is 60 minutes.

Measured sessions
-----------------

The release run of 1.0 (``make signoff`` at 4049892, fresh clone, empty build folder, runs/signoff_release.rst)
gives each audit's start (its command file) and end (its log):

========  =====  ========  ========  ========
revision  mode   start     end       minutes
========  =====  ========  ========  ========
final     func   12:10:25  13:08:35  58.2
final     shift  12:10:26  13:04:45  54.3
base      func   13:26:16  14:20:51  54.6
base      shift  13:26:18  14:28:41  62.4
========  =====  ========  ========  ========

A clean run of f8dff4b on another machine lost the base's functional audit to the time-out.

In the release run of 1.0.1 (``make signoff`` at 5e03347, runs/signoff_release_1_0_1.rst) both revisions'
sign-off runs shared the machine, with a CI run beside them for the first 33 minutes, and the audits took
longer:

========  =====  ========  ========  ========
revision  mode   start     end       minutes
========  =====  ========  ========  ========
final     func   22:16:21  23:34:06  77.8
final     shift  22:16:24  23:37:58  81.6
base      func   22:39:17  23:41:01  61.7
base      shift  22:39:18  23:38:46  59.5
========  =====  ========  ========  ========

Three of the four would have hit the default limit. Under the patience of 3 the longest used 45% of its
180 minutes, and both runs signed off.

Where the time goes
-------------------

The audit lists what is timed at each port, once before the exceptions are applied and once after, by a path
search from each input port and to each output port. A session of OpenROAD's timer on the routed final of that
run, with the functional constraints at SS, timed its own searches of the same kind:

=======================================================  ==========
step                                                     seconds
=======================================================  ==========
libraries, database and SPEF                             40 to 43
functional constraints (four reference-register picks)   121 to 145
first full timing                                        37
all paths between each pair of clocks                    8
search from one input port (8 ports)                     1.1 to 1.7
search to one output port (4 ports)                      under 0.1
=======================================================  ==========

The block has about 1,300 signal inputs, so the searches from them take about 2 x 1,300 x 1.3 s, close to an
hour, which matches the sessions above. The constraints cannot change that number.

What changed
------------

- Both configurations set a patience of 3, which allows 180 minutes, about three times the longest session
  measured.
- The functional constraints pick each clock's reference register once (two picks in place of four), and the
  shift constraints likewise. Each pick takes 30 to 35 s at this size.
- The period of ``clk_fabric`` is written as 11/6 of that of ``clk_core`` (1666.665 ps), so that the clocks
  share a period of 11 ``clk_core`` cycles. Rounded on its own to 1666.7 ps it shared none, and the audit's
  log held over a thousand lines of ``No common period was found between clocks clk_core and clk_fabric``,
  from the searches made before the exceptions were applied. With the exceptions applied, the paths between
  the clocks are bounded by their ``set_max_delay`` and have no hold check, so what is constrained does not
  change. The period stays within the design's target of 1.6667 ns. A first try wrote both periods as
  fractions of 10 ns, which put ``clk_core`` at 909.0909 ps, over the design's target of 0.90909 ns, and the
  early sign-off run of CI failed its ``sdc`` check on that (``target/clk_core: 0.90909 ns (at most
  0.90909)``).
