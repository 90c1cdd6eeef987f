.. ==========================================================================
.. vxu_place_1.rst : top with upright dispatch buffer macros, placed
.. ==========================================================================

===================================================
Top placement with upright dispatch buffer macros
===================================================

1 Run
=====

The top was floorplanned again after the turned dispatch buffer macros were
given up (see the routing trial of the turned macro). The three
fakeregfile_128x64 macros now stand upright at the west end of a strip of 141
rows (38.07 um), flush with the south edge of the core. From west to east the
strip holds a band for the dispatch input registers, the completion tag
read-ahead and the completion merge, then the copy of micro-op bits 127:64
(R0, pins west), the copy of bits 63:0 back to back with it (MY, pins east),
a band for the steering and its read-ahead, and the scalar copy (R0, pins
west). Each pin edge looks onto a channel of 2.16 um without rows. Placement
regions keep the dispatch and steering logic in their bands, the port blocks
under their lanes, the mask unit at the centre and the AXI4-Lite registers at
the east end. The top's own scan chains 16 to 19 are now stitched by
location after global placement, each ending in its ``scan_tail_q`` flop.

The figures come from these targets, all run with ``THREADS=4`` and
``FLOW_THREADS=4``, after the lane's views had been written:

* ``make place-vxu`` (synthesis, floorplan and placement, with ``reports/placed.summary``)
* ``make route-trial-vxu`` (``reports/route_trial.summary``)
* ``make check-floorplan-vxu``
* ``make picture-vxu`` (``build/vxu/placed.png``)

Timing is at SS with the constraint set's derates and uncertainty, under
ideal clocks, with wires estimated from the placement and the lanes timed by
their slow view.

2 Inputs
========

The inputs are identified below by the first 12 digits of their SHA-256 sums,
since the run preceded any commit of them.

=====================================  ==============
file                                   sha256
=====================================  ==============
build/vxu/synth/vxu.v                  21c4fe0d0c91
constraints/vxu_func.sdc               c4a4b0e12efd
build/lane/views/vxu_lane.lef          21fcc290f70c
build/lane/views/vxu_lane_slow.lib     67f237dd10c3
flow/vxu/settings.tcl                  4b8e0cd9348f
flow/vxu/floorplan.tcl                 668cdcbb779c
flow/vxu/pdn.tcl                       e2eb06327e4d
flow/vxu/place.tcl                     13465640a192
flow/common/scan_stitch.tcl            f14c8181dffd
flow/common/tap.tcl                    56fdd8aaf07b
flow/common/route_trial.tcl            b31a79808cd3
build/vxu/placed.def (result)          f6c12138175a
=====================================  ==============

3 Results
=========

The placement summary reads as follows.

.. code-block:: text

   stage                  placed
   standard cells              12027
   cell area                  2035.8 um2
   macro area                  842.7 um2
   own core area             14772.4 um2
   utilization                  19.5 %
   setup WNS                    61.9 ps
   setup TNS                     0.0 ps
   hold WNS                      6.3 ps

The trial global route left no overflow on any layer, and every connected
pin of the upright macros has an access point:

.. code-block:: text

   layer      resource     demand    usage     overflow
   M2           792692      37796     4.77 %          0
   M3           952926      65218     6.84 %          0
   M4           724339      79660    11.00 %          0
   M5           731416      29674     4.06 %          0
   M6           495576      51280    10.35 %          0
   M7          1506868      13940     0.93 %          0
   total                                              0

   u_dispatch_buffer.u_scalar.u_macro           R0   208 pins,   0 without access
   u_dispatch_buffer.u_uop_high.u_macro         R0   208 pins,   0 without access
   u_dispatch_buffer.u_uop_low.u_macro          MY   208 pins,   0 without access

The router's first routes overflowed by 9,494 tracks, and its rounds of
rerouting cleared them. The densest gcell it reports lies over the east edge
of the micro-op low copy at (33.1, 21.7) um, at 123 % of what the detailed
router can fill, and 0.5 % of the die lies above 100 %. The likely load
there is the low copy's write data, which come from the dispatch band over
both copies and reach the pins through the channel.

The cause of the earlier overflow is gone. The dispatch buffer's read data no
longer cross the strip, because the steering now sits between the two copies
that it reads. Of the signals driven in the west end, 80 reach cells beyond
lane 0: the broadcast to the port blocks (64 gates in front of the port
blocks' micro-op registers) and 16 status bits for the AXI4-Lite registers
(held count, completion credits, empty and stall).

The worst setup path carries the stall event from ``u_dispatch_buffer.stall_q``
at the west end to ``u_axi.stall_count_q[31]`` at the east end, through seven
repeaters over about 370 um and the counter's carry chain (+61.9 ps, into the
AXI clock). The next paths run from ``st_ready`` into the store FIFOs' head
registers (+157 ps).

The floorplan check finds every chain complete. Chains 16 to 19 hold 821 to
822 top flops each and end in ``scan_tail_q[0]`` to ``[3]``, and chains 0 to
15 pass through the lanes into the port blocks' ``scan_tail_q``. The check's
only miss is the utilization:

.. code-block:: text

   utilization                  19.5 %  (target 52.0)
   FLOW-CHECK miss: utilization 19.5 % is outside 51.0 to 58.0 %
   aspect ratio                 2.50

The new macro items of the check were seen to fail on a copy of the placed
DEF in which the micro-op low copy was turned back to R0. The check then
reported the wrong orientation and the high copy lying in the low copy's pin
channel. The access count was seen to fail on the placed top with the high
copy moved 24 nm off the M4 grid, where none of its 208 pins had an access
point.

The figures before and after are listed below. The first column is the
previous floorplan with turned macros and the lane of 20 entries.

================================  ====================  ====================
figure                            turned macros         upright macros
================================  ====================  ====================
die                               354.672 x 139.590     395.658 x 157.950
aspect ratio                      2.54                  2.50
strip                             57 rows, 15.39 um     141 rows, 38.07 um
lane                              82.026 x 116.100      92.340 x 111.780
synthesized top cells             11,084                10,372
placed standard cells             13,217                12,027
placed cell area                  2,123.4 um2           2,035.8 um2
own area                          5,352.6 um2           14,772.4 um2
utilization after placement       55.4 %                19.5 %
setup WNS, TNS                    +121.2 ps, 0          +61.9 ps, 0
hold WNS (ideal clocks)           -19.2 ps              +6.3 ps
global route overflow, tracks     36,784                0
top scan chains stitched          no                    16 to 19
================================  ====================  ====================

4 Open points
=============

The top's utilization of 19.5 % misses its target of 52 %, because a strip
that holds upright macros is more than twice as tall as one that the top's
content fills at 52 % (13.4 um). The miss is listed as pending. The synthesis
settings changed between the two runs, so the top's cell counts are not
compared like for like. Hold was not repaired, and no clock tree or detailed
route was built, so the densest gcell over the low copy is unchecked at
detailed routing. The macros have a typical view only, so every slack that
runs through them is an estimate.
