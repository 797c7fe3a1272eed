Pin positions of the two revisions
==================================

The base revision is laid out in the final revision's outline (302.832 x
189.270 um), so chip integration can take either one into the same slot. For
that, both routed layouts must show the same die, core rows, pins, SRAM
macros and top power grid. ``make pin-compare`` reads the two routed DEFs
with ``scripts/pin_compare.py`` and writes ``build/handoff/pin_compare.rpt``,
and ``make signoff`` runs it before the sign-off command.

What is compared
----------------

=================  ==========================================================
Category           Compared
=================  ==========================================================
die area           DIEAREA points
core area          extent of all ROWs (origin, count times step, row height)
rows               site, origin, orientation and repeat of every ROW
signal pins        net, direction, use, layer, shapes, status, position and
                   orientation of every port
supply pins        the same for the pins of USE POWER and GROUND
macros             master, status, position, orientation and halo of every
                   component that is not an ASAP7 standard cell
M8 straps          SPECIALNETS wires on M8: net, width, shape type, end points
M9 straps          the same on M9
M8/M9 vias         SPECIALNETS vias written on M8 or M9: net, via, point
=================  ==========================================================

Every item must match exactly, in database units. The script exits 1 on any
difference. It exits 2 when it cannot read a DEF (a statement or option it
does not know, a section count that does not match, a missing section, a
truncated file) or when either DEF has no signal pins, supply pins, macros,
M8 straps or M9 straps, so a check that could not run never passes.

Result
------

We ran it on the routed DEFs of the layouts built at commit 6144d5d (flow,
constraints and RTL as at 7c1467a), pointing the make variables at them::

  make pin-compare PIN_COMPARE_FINAL=<final>/final.def PIN_COMPARE_BASE=<base>/final.def

It took about 9 s. The report::

  category           final      base  differ
  die area               1         1       0
  core area              1         1       0
  rows                4567      4567       0
  signal pins         2394      2394       0
  supply pins            2         2       0
  macros                16        16       0
  M8 straps             18        18       0
  M9 straps             28        28       0
  M8/M9 vias           252       252       0

  die area      (0.000 0.000) (302.832 189.270) um
  core area     (2.160 2.160) (300.672 187.110) um

  verdict: PASS, no differences

Nothing differs between the revisions. The signal pins sit on M5 (2,208,
top and bottom edges) and M6 (186, left and right edges), and VDD and VSS
each have 14 M9 stripes as pin shapes. The 16 macros are the
``fakeram_256x128`` halves of the eight banks.

Self-test
---------

``make pin-compare-selftest`` copies the final DEF, moves the first M5 pin
along its edge by one M5 track (the step of the DEF's ``TRACKS X ... LAYER
M5`` line, 48 database units) and passes only when the comparison exits 1
with exactly that pin's position as the one difference::

  moved fill_data[0] by 48 database units
    signal pins   fill_data[0] position: (67.164 189.228) in final, (67.212 189.228) in moved
  verdict: FAIL, 1 difference
  pin_compare failed the moved pin, as it must

Before its track step was read from the right field, the self-test moved
the pin by nothing, and it failed with ``pin_compare did not fail the moved
pin alone (exit 0)``.

The other failures were tried by hand on edited copies of the final DEF:

=======================================  ======  ==========================================
Edit                                     Exit    Report
=======================================  ======  ==========================================
cut off inside PINS                      2       file ends inside a statement
unknown option on a pin                  2       pin ahb_haddr[0]: unknown option "BOGUS"
SRAM masters renamed to a decap cell     2       second has no macros, 16 macros only in first
M8 stripe moved by 80 units              1       2 differences (old and new stripe)
macro moved by one site and turned       1       position and orientation
first row one site longer                1       core extent and the row
M8 wire left with one point              2       VDD: M8 wire with one point and no via
missing file                             2       No such file or directory
=======================================  ======  ==========================================

Not checked
-----------

Standard cells, regular nets, tracks, blockages and the power grid below M8
are not compared. Macros are told from standard cells by name, so every
master without an ASAP7 standard-cell suffix counts as a macro. A pin or
stripe written differently with the same geometry (a turned pin with turned
shapes, for example) is reported as a difference. ``make signoff`` itself was
not run with the new prerequisite, since it rebuilds both layouts. The rule
and its place among the prerequisites of ``signoff`` were read back from
make's rule database (``make -np pin-compare``), and ``make pin-compare``
was run with the variables set as above.
