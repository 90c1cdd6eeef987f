.. ==========================================================================
.. strip_trial_3.rst : pin escape trial of a turned dispatch buffer macro
.. ==========================================================================

================================================
Turned dispatch buffer macro: pin escape trial
================================================

1 Window
========

The trial routes one fakeregfile_128x64 in MYR90, pins facing north, in a
small window of its own. The macro stands at (4.056, 4.096) um, on the grid
where its pin centres meet both the M4 and the M5 tracks (record "Turned
dispatch buffer macro: routing trial", section 2). Its pin row lies at
y = 12.432 to 12.456 um and the ends of its M4 supply stripes at
y = 12.408 um. The core is 37.638 um wide and 59 rows (15.93 um) tall,
which is the height of the turned strip. Each of the 208 data and control
pins has a flop of its own (DFFHQNx1, LVT) and both clock pins share the
clock port, so 210 signal pins carry a net. The window has taps, M1 and M2
rails, M5 and M6 straps with M5 kept off the macro and its halo, and fill.
All flops were placed north of the macro by global and detailed placement.

The window is built and routed three times by ``make escape-window``: with
stubs as wide as the pin, with stubs as wide as the via landing, and
without stubs. Each state was streamed to GDS and checked by the sign-off
DRC deck (group drc) with a configuration that names only the window's DEF
and GDS.

2 Escapes
=========

The escape step runs before global routing. For every connected pin of a
block whose way out crosses the preferred direction of M4, it draws an M4
wire of the pin's net from the pin centre across the pin edge and ends it
with a V4. The far end is the first M4 track whose via landing clears the
supply stripe ends by more than the spacing table's 0.072 um, which is
y = 12.540 um. The landing then spans y = 12.528 to 12.552 um, 0.120 um
from the stripe ends. Pins, stripe ends, tracks, via geometry and the
spacing are all queried from the database. The landings stand 0.098 um
apart along the track, so no stub needed to be staggered. The stubs are
written as routed wire, not fixed, because the router stalls on fixed
wire.

The stubs of the two variants are listed below.

==============================  =====================  =====================
figure                          pin-wide stubs         landing-wide stubs
==============================  =====================  =====================
width                           0.024 um               0.046 um
extent on M4                    y 12.432 to 12.552     y 12.432 to 12.552
stubs, nets                     210, 209               210, 209
M4 path, pin centre to V4       20.16 um               20.16 um
==============================  =====================  =====================

3 Results
=========

3.1 Stubs before routing
------------------------

The router's checker was run right after the escape step, and the deck on
the GDS of that state. Both verdicts are given below. Each variant also
shows 210 M5 Min Area markers, which are the bare landings before any M5
wire joins them.

==================================  =================  ==================
marker                              pin-wide stubs     landing-wide stubs
==================================  =================  ==================
router: RightWayOnGridOnly, M4      210                0
router: Rect Only, M4               210                0
router: Width Table, M4             0                  210
router: Metal Spacing, stripe end   0                  158
router: Corner Spacing, stripe end  0                  53
deck: M4.W.5 (width 44 nm)          420                0
deck: M4.W.3 (even height)          420                0
deck: M4.AUX.3 (no bend)            420                0
deck verdict                        fail               pass
==================================  =================  ==================

The pin-wide stub keeps clear of the stripe ends, but the router's checker
takes it for a wrong-way M4 wire, and its joint with the 0.046 um landing
breaks the rectangle rule. The deck refuses the same shape, because an M4
shape must be at least 44 nm long and must not bend:

.. code-block:: text

   violation type: RightWayOnGridOnly
           srcs: net:wdata_in[21]
           bbox = (25.0080, 12.4320) - (25.0320, 12.5520) on Layer M4
   violation type: Rect Only
           srcs: net:wdata_in[21]
           bbox = (24.9970, 12.5040) - (25.0430, 12.5520) on Layer M4

   M4.W.5 : Min. horizontal width of M4 : 44nm      420 markers
   M4.AUX.3 : M4 may not bend                       420 markers

The landing-wide stub passes the deck, but it overhangs the pin by 0.011
um on each side down to the pin's inner edge, 0.024 um from the stripe
ends. This is the conflict of the earlier attempts:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:wmask_in[59] net:VDD
           bbox = (7.2850, 12.4080) - (7.3200, 12.4320) on Layer M4
   violation type: Width Table
           srcs: net:ren_in
           bbox = (6.0850, 12.4320) - (6.1310, 12.5520) on Layer M4

3.2 After routing
-----------------

The router loads existing wire but moves wire that breaks its rules. In
both variants it removed every stub and reached each pin by a V4 on the
pin, as in the earlier attempts. The routed results are compared below.

================================  ===========  ===============  ==================
figure                            no stubs     pin-wide stubs   landing-wide stubs
================================  ===========  ===============  ==================
stubs left after routing          none drawn   0 of 210         0 of 210
signal pins reached               210 of 210   210 of 210       210 of 210
router violations                 347          348              348
of them at the pin row            347          348              348
deck: V4.S.1-2-3 (V4 spacing)     16           16               16
deck: V5.S.1-2-3 (V5 spacing)     0            3                3
================================  ===========  ===============  ==================

Every router marker lies between y = 12.392 and 12.576 um, on M4 and V4,
and with stubs three on V5. Metal Spacing (139) and end-of-line markers
(147) are the largest groups, for example:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:rdata_out[10] net:VSS
           bbox = (36.1200, 12.4080) - (36.1330, 12.4320) on Layer M4
   violation type: Cut Spacing
           srcs: net:wmask_in[60] net:wmask_in[61]
           bbox = (7.0800, 12.4320) - (7.1040, 12.4560) on Layer V4

The deck also failed each routed window on V4 spacing in the pin row (at
x = 10.55, 11.70 and 12.85 um, among others). A further 1,128 to 1,156
markers lay in rules that stock blocks break too, which the deck does not
judge.

4 Decision
==========

The trial fails, and no turned floorplan was built. The ASAP7 rules leave
no M4 shape that both checks accept at a turned pin. The deck wants every
M4 shape to be a rectangle that is at least 44 nm long and does not bend.
Under the technology LEF, metal keeps 0.072 um from the 0.096 um stripes,
and inside that distance the router's checker accepted only metal that
covers no more than the pin. The pin edge lies 0.048 um from the stripe
ends. A connection that suits the deck therefore overhangs the pin too
close to the stripes, and one that suits the LEF is a wrong-way wire of
24 nm that the deck refuses. Even a stub that one check accepts does not survive
routing, because the router moves it back onto a V4 on the pin. The
dispatch buffer macros stay upright, as decided in record "Turned dispatch
buffer macro: routing trial", section 3.

The turned top floorplan and ``make strip-trial`` on a turned macro with
its real neighbours were not run. The window's flops stand in for the
strip logic. The deck sees the macro only as its LEF pins, because the
macro has no layout. The sign-off routing group, which checks the LEF rules
again, was not run on the window, and timing was not looked at.
