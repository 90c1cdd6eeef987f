.. ==========================================================================
.. strip_trial.rst : routing trial of a turned dispatch buffer macro
.. ==========================================================================

==============================================
Turned dispatch buffer macro: routing trial
==============================================

1 Run
=====

The trial takes the placed top level and keeps a window over the westmost
dispatch buffer macro (``u_dispatch_buffer.u_uop_low.u_macro``, fakeregfile_128x64
in MYR90, 33.6 um wide and 8.36 um tall, pins facing north) and the strip
cells that the placer left above it. The lanes, the other two macros and all
cells east of the window are removed, and the remaining nets are routed
globally and in detail. The trial passes when the router leaves no violation
and every signal pin of the macro that has a net is reached. It is run by
``make strip-trial`` on the top's placed database.

2 Attempts
==========

The macro first stood with its origin on the core's south edge
(y = 4.050 um). Its pins then lay 2 nm off the M4 tracks, and the router
found no way into 98 of them. The floorplan now places the turned macros on
the grid where their pin centres meet both the M4 and the M5 tracks (x at
0.024 um and y at 0.016 um above a multiple of 0.048 um), which puts the
macro 46 nm above the core's edge.

On the grid every pin is reached, but the router ends with violations, all
on M4 and V4 between y = 12.392 um and 12.456 um, which is the pin row and
the 24 nm below it. The first entry of the router's violation report shows
the pattern, a signal's metal at a pin against the end of a supply stripe:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_03792_ net:VDD
           bbox = (5.7840, 12.4080) - (5.7970, 12.4320) on Layer M4

The cause lies in the macro's LEF. Its M4 supply stripes are 0.096 um wide
and end 0.024 um from the pin edge. Upright, each pin is left along its own
M4 track, away from the stripes. Turned, all pins share one M4 track, so each
is reached by a V4 via from M5, and the via's M4 landing (0.046 um along the
track) overhangs the 0.024 um pin by 0.011 um on each side. That metal comes
within 0.024 um of a stripe end where the wide-metal spacing is 0.072 um,
and breaks the end-of-line and corner rules as well. The four orientations
of the R90 family all keep the stripe ends 24 nm from the pin row, and the
kit has a single V4 via, so neither another orientation nor another offset
removes the conflict.

The results of the two attempts are listed below.

=================================  ===============  ===============
figure                             off the grid     on the grid
=================================  ===============  ===============
macro origin                       4.056, 4.050     4.056, 4.096
pins without an access point       98               0
signal pins with a net, reached    not routed       91 of 91
router violations at the end       not routed       168
violations off the pin row         not routed       0
=================================  ===============  ===============

3 Decision and upright result
=============================

No third turned attempt was made, because the cause lies in the macro's own
geometry. Every orientation of the R90 family puts all pins on one M4 track
with the ends of the M4 supply stripes 24 nm away, and a pin on that track
can only be reached by the kit's single V4 via, whose M4 landing overhangs
it. No orientation or offset of a turned macro therefore meets the
wide-metal, end-of-line and corner spacing. The plan's fallback was taken
instead. The three macros stand upright at the west end of a strip of 38.07
um, flush with its south edge, and the top's utilization is a listed miss.

Upright, the pins lie on separate M4 tracks, 0.144 um apart, and each can be
reached along its track from a channel of 2.16 um in front of the pin edge,
away from the stripe ends. The pin access analysis of the placed top
found an access point for every connected pin of the three upright macros,
and the trial global route of the whole top left no overflow (record "Top
placement with upright dispatch buffer macros").

The turned and upright results are compared below.

=================================  ===============  ===================
figure                             turned, on grid  upright
=================================  ===============  ===================
orientation                        MYR90            R0, MY, R0
pins without an access point       0                0 of 3 x 208
router violations at the pins      168              not routed
global route overflow of the top   36,784 tracks    0
top utilization after placement    55.4 %           19.5 %
=================================  ===============  ===================

The trial of this record (``make strip-trial``) now takes the westmost
upright copy (``u_dispatch_buffer.u_uop_high.u_macro``, R0) with the dispatch
band west of it. It was not run, because detailed routing is left to a later
pass, so the router's violations at the upright pins are still unchecked. The
trials used the router's own checker, not the sign-off rule deck, and timing
was not looked at.
