.. ==========================================================================
.. lane_route_1.rst : lane clock tree, routing, GDS and views
.. ==========================================================================

===================================================
Lane clock tree, routing and views
===================================================

1 Run
=====

The placed lane of 20 queue entries was taken through the clock tree,
repair behind the tree, global route, fill, detailed route and extraction,
and its GDS, netlist, abstract and three timing views were written. Every
stage is a make target of its own (``cts-lane``, ``repair-lane``,
``groute-lane``, ``fill-lane``, ``droute-lane``, then ``final-lane`` and
``views-lane``), and each keeps its database, its DEF and a summary in
``build/lane/reports``. The run used ``THREADS=3`` and ``FLOW_THREADS=8``.

Setup is timed at SS and hold at SS and FF in one session, with the
constraint set's derates and uncertainty. The final figures come from the
extracted wires, with the typical corner added. The constraints are read
again once the tree stands, so the port budgets count from the registers'
mean arrival.

2 Inputs
========

The inputs are identified below by the first 12 digits of their SHA-256 sums.
The GDS is left out, since its header holds the time it was written.

=================================  ==============
file                               sha256
=================================  ==============
build/lane/synth/vxu_lane.v        170cacecd84b
constraints/lane_func.sdc          26fd9b3d86a7
flow/lane/floorplan.tcl            0f98581d1bf6
flow/lane/backend.tcl              e29523f627fc
flow/lane/views.tcl                46d4090aa09d
flow/common/corners.tcl            f6d4d19caefb
flow/common/cts.tcl                6b5b73897357
flow/common/repair.tcl             7e4dac205fa1
flow/common/groute.tcl             189cae532360
flow/common/fill.tcl               cf7cb230ff9c
flow/common/droute.tcl             be1ff94d1303
flow/common/final.tcl              f0dfa4f1d5b6
flow/common/stage_report.tcl       790f45e14789
flow/common/gds.py                 240b4191011f
tools/flow_hook.tcl                afe5f0f50d24
build/lane/final/vxu_lane.def      1d06edd797f8
=================================  ==============

3 Causes and fixes
==================

The first detailed route ended with one violation, a M4 spacing between
register file copies A and B:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_pipe.u_rf_a.u_macro inst:u_pipe.u_rf_b.u_macro
           bbox = (0.1000, 83.4400) - (8.2600, 83.4720) on Layer M4

Each copy's M4 obstruction covers its full height, and copy B stood on the
grid point just below abutment, 0.032 um under copy A. The wide-metal
spacing on M4 is 0.072 um, so the floorplan now puts copy B on the first
M4 grid point that leaves it (0.080 um). The floorplan check still finds B
under A within its tolerance.

A first sign-off comparison failed ``port_buffers`` on six ports that met
logic directly (``ldw_valid``, ``msk_valid``, ``std_credit`` and three more).
The repair stage now gives every port a buffer before repair, and setup
repair is kept from taking those buffers out again. This cost the setup
slack about 20 ps.

The global route holds back a fifth of each layer's tracks, which the top
needed (record "Top clock tree, routing and GDS"). In the lane it leaves one
track of overflow on M4 against the held-back capacity, none against the
full one, and the detailed route closes after six rounds.

4 Results
=========

The final summary reads as follows (excerpt).

.. code-block:: text

   standard cells                      30518
   SLVT share                            0.0 %
   insertion min, slow                 202.5 ps
   insertion max, slow                 221.4 ps
   skew, slow                           19.0 ps
   setup WNS, slow                      57.5 ps
   hold WNS, slow                       14.9 ps
   hold WNS, fast                        7.2 ps

The lane's figures by corner are listed below. Insertion counts from the
lane's clock pin to every flop and macro clock pin, at the late arrival.

=================================  ============  ============  ============
figure                             SS            TT            FF
=================================  ============  ============  ============
insertion min                      202.5 ps      146.9 ps      113.8 ps
insertion max                      221.4 ps      162.0 ps      128.4 ps
skew                               19.0 ps       15.1 ps       14.6 ps
setup WNS, TNS                     +57.5 ps, 0   not judged    not judged
hold WNS                           +14.9 ps      +11.2 ps      +7.2 ps
clock pin slew max                 43.5 ps       31.8 ps       26.9 ps
slew, load and fanout violations   0             0             0
=================================  ============  ============  ============

The remaining figures are listed below with the time of each stage.

=================================  ===============================
figure                             value
=================================  ===============================
router violations                  0
signal wire length                 213,532 um
global route overflow              1 track held back, 0 full
hold buffers                       2,978 behind the tree, 511 at
                                   global route
port buffers                       167 inputs, 87 outputs
fill and decap cells               35,024
stage time                         tree 3 s, repair 4 s, global
                                   route 5 s, detailed route 4 s,
                                   final 3 s
=================================  ===============================

The subset ``slack,clocks,electrical`` of sign-off was run on the same
layout (``build/e3/signoff-lane``). Every item passed except the pending
rows of ``signoff/pending``, which no longer cover a failure. Its figures
are compared with the flow's below.

=================================  ============  ============
figure                             flow          sign-off
=================================  ============  ============
setup WNS, SS                      57.5 ps       69.2 ps
hold WNS, SS                       14.9 ps       15.3 ps
hold WNS, TT                       11.2 ps       11.3 ps
hold WNS, FF                       7.2 ps        7.0 ps
clock skew                         19.0 ps       17.5 ps
clock pin slew, TT                 31.8 ps       31.0 ps
=================================  ============  ============

The figures before and after are listed below. The first column is the
placed lane under ideal clocks.

=================================  ===============  ===============
figure                             placed           final
=================================  ===============  ===============
standard cells                     26,305           30,518
cell area                          4,679.1 um2      5,050.0 um2
setup WNS, SS                      +57.8 ps         +57.5 ps
hold WNS, worst corner             -10.6 ps (SS)    +7.2 ps (FF)
router violations                  not routed       0
=================================  ===============  ===============

5 Open points
=============

The hold slack at FF is 7 ps, a little over the 4 to 6 ps that flat timing
of the unit is expected to take from it, so the unit's flat timing must
still confirm it. The register file macros have a typical view only, so
every slack through them is an estimate. Sign-off's routing, drc, lvs,
antenna, power and ir checks were not run on this layout, and neither was
the equivalence of the final netlist with the RTL. The typical corner's
slew comes from the view sessions, which load one corner each. The global
route's check against the full capacity is made after the first route, not
after the incremental route that follows repair.
