.. ==========================================================================
.. vxu_route_1.rst : top clock tree, routing, GDS and the first fixes
.. ==========================================================================

===================================================
Top clock tree, routing and GDS
===================================================

1 Run
=====

The top was synthesized and placed again against the final lane's abstract
and timing views, and then taken through the same stages as the lane
(``cts-vxu`` to ``final-vxu``). The lanes are sinks of the top's tree whose
own tree latency comes from their views, so the tree builder balances the
top's registers against the lanes' mean arrival. Signals are routed on M2
to M7. The GDS holds the four lanes from the lane's GDS and the kit's
cells, and the dispatch buffer macros as empty black boxes. The run used
``THREADS=3`` and ``FLOW_THREADS=8``.

The arrival of each lane's flops is taken as the arrival at its clock pin
plus the view's tree latency at that pin's slew. The top's own sinks are
held to the mean of the four lanes, both at the midpoint of early and late
arrival.

2 Inputs
========

The inputs are identified below by the first 12 digits of their SHA-256 sums.

=====================================  ==============
file                                   sha256
=====================================  ==============
build/vxu/synth/vxu.v                  c20568d20412
constraints/vxu_func.sdc               c4a4b0e12efd
build/lane/views/vxu_lane.lef          1c658d2faceb
build/lane/views/vxu_lane_slow.lib     c74e9decde47
build/lane/views/vxu_lane_typ.lib      232e5b840a81
build/lane/views/vxu_lane_fast.lib     27f8b28c1f9f
flow/vxu/settings.tcl                  1497eca126fb
flow/vxu/floorplan.tcl                 c7ad443e25d3
flow/vxu/pdn.tcl                       e2eb06327e4d
flow/vxu/backend.tcl                   68dc4353aec9
build/vxu/final/vxu.def (result)       3cac66c6c640
=====================================  ==============

The scripts shared with the lane are those of the record "Lane clock tree,
routing and views".

3 Causes and fixes
==================

The first detailed route stopped after four rounds with 423 violations, all
in the west end of the strip. Two groups stood out. At the scalar copy's
pin edge, each pin was reached by a via from an M5 track 74 nm inside the
macro, and the via's M4 landing met the macro's own supply stripe, which
starts 24 nm behind the pin:

.. code-block:: text

   Short net:_03797_ net:VSS 53.2180 4.8480 53.2540 4.8720
   Lef58SpacingEndOfLine net:_03797_ inst:u_dispatch_buffer.u_scalar.u_macro

The high copy, which faces west as well, had none of these, because its pin
edge lies 6 nm east of an M5 track. The scalar copy now stands on the same
phase of the M5 tracks as the high copy, which widens its channel by up to
one track. That removed the pin faults (13 M4 violations left there).

The other group was net-to-net shorts on M6 over the east edges of the low
and the scalar copy. The macros block M1 to M4, so every wire crossing them
runs on M6 and drops to M4 beside them, and the channels of 2.16 um were
too narrow for those drops. The channels were widened to 4.32 um, which left
285 violations, and the global route was then made to hold back a fifth of
each layer's tracks, so that it spreads that demand. The detailed route
then closed in eight rounds. The router's table counts 71 tracks of overflow
against the held-back capacity, and no gcell of the congestion report
exceeds its full capacity.

The violations left after each step are listed below.

=========================================  ====================
step                                       router violations
=========================================  ====================
first route                                423
scalar copy on the high copy's M5 phase    465
channels of 4.32 um                        285
a fifth of the tracks held back            0
=========================================  ====================

4 Results
=========

The clock figures of the final layout are listed below, in ps. Arrivals
count from the clk port, at the late arrival unless stated.

=================================  ===============  ===============  ===============
figure                             SS               TT               FF
=================================  ===============  ===============  ===============
own sinks, insertion               308.8 to 331.4   229.9 to 245.0   184.6 to 196.3
own sinks, skew                    22.6             15.1             11.6
lane pin u_lane0/clk               113.6            85.6             69.8
lane pin u_lane1/clk               113.3            83.0             65.8
lane pin u_lane2/clk               113.8            85.9             70.0
lane pin u_lane3/clk               115.3            87.3             71.4
lane tree latency (view)           187.6            138.1            110.2
lanes' mean arrival (midpoint)     294.9            218.6            175.4
own sinks against the mean         -5.0 to +14.5    -2.6 to +10.6    -2.2 to +8.3
latest sink                        331.4            245.0            196.3
skew across levels (bound)         45.8             34.6             29.7
=================================  ===============  ===============  ===============

The timing and layout figures are listed below.

=================================  ===============================
figure                             value
=================================  ===============================
setup WNS, TNS at SS               +106.2 ps, 0
hold WNS at SS, TT, FF             +30.5, +17.8, +8.0 ps
clock pin slew, worst corner       55.2 ps
slew, load and fanout violations   0 at every corner
router violations                  0
signal wire length                 184,113 um
global route overflow              71 tracks held back, 0 full
standard cells                     14,737 (SLVT 0 %)
hold buffers                       895 behind the tree, 635 at
                                   global route
port buffers                       538 inputs, 335 outputs
fill and decap cells               41,518
stage time                         tree 2 s, repair 4 s, global
                                   route 14 s, detailed route 24 s,
                                   final 2 s
=================================  ===============================

The subset ``slack,clocks,electrical`` of sign-off was run on the same
layout (``build/e3/signoff-vxu``), with the lanes timed by their views.
Every item passed except the pending rows. Its setup WNS was 107.5 ps, its
hold WNS 30.4, 17.3 and 7.4 ps at SS, TT and FF in the functional mode and
6.1 ps at FF in shift mode, and its clock-pin slew at TT 45.2 ps.

The figures before and after are listed below. The first column is the
placed top under ideal clocks.

=================================  ===============  ===============
figure                             placed           final
=================================  ===============  ===============
standard cells                     12,224           14,737
cell area                          2,046.0 um2      2,249.6 um2
utilization                        19.8 %           21.2 %
setup WNS, SS                      +74.3 ps         +106.2 ps
hold WNS, worst corner             +4.1 ps (SS)     +8.0 ps (FF)
router violations                  not routed       0
=================================  ===============  ===============

5 Open points
=============

At global route the top's tree was estimated up to 54 ps later than after
extraction, and its own sinks then read up to 38.5 ps after the lanes'
mean. Only the extracted figures are within 20 ps. The lanes are timed by
their views here, and flat timing of the unit with every lane's extracted
wires was not run, so the skew across levels above is a bound from the
views. Sign-off's routing, drc, lvs, antenna, power and ir checks were not
run on this layout. The GDS merge was checked for missing cells and for
cells read twice, not against a rule deck. It was seen to fail on the top
without the lane's GDS (``no layout for vxu_lane``). The floorplan changes move the
macros and channels of the placement record "Top placement with upright
dispatch buffer macros", whose utilization miss stands.
