.. ==========================================================================
.. unit_views.rst : abstract and timing views of the whole unit
.. ==========================================================================

=================
Unit timing views
=================

1 Cause
=======

The hand-off held the lane's abstract and timing views but none of the
whole unit, so the core could neither place the unit as a block nor time
its ports without reading both netlists and every parasitic file. A view of
a hardened block also hides hold misses at the next level when the fast
view is written in a session that has the slow corner loaded, because it
then takes the slow clock-to-output delays. Nothing in the read-back would
have seen that.

2 Change
========

``flow/vxu/views.tcl`` writes the unit's timing view of one corner in a
session of its own, from the final unit and its routed parasitics, with
each lane read as its own view of that corner and with the functional
constraints less their driving cells. The slow session also writes the
abstract, with every layer the unit uses blocked over its whole area. The
make target is ``views-vxu``, and ``make handoff`` now carries
``lef/vxu.lef`` and ``lib/vxu_{slow,typ,fast}.lib``.

The read-back gained three steps: ``liberty-vxu`` (each unit view reads and
holds the cell ``vxu`` with the ports of the unit netlist), ``lef-vxu`` (the
abstract reads on the kit's technology, is a block, and has the slow
view's pins, each with a shape) and ``corners`` (every output of both
levels' views leaves the clock later at SS than at TT and later at TT than
at FF, at its latest and at its earliest arc). The former step
``liberty`` is now ``liberty-vxu_lane``.

3 Results
=========

On the working tree's build of commit 909f6bf, whose layouts are byte for
byte those of the clean build of b3acb15, ``make handoff`` gathered 33
views and ``make handoff-check`` passed every step:

.. code-block:: text

   handoff liberty-vxu PASS: 3 views of vxu, each with the 885 ports of netlist/vxu.v
   handoff corners PASS: 422 outputs of 2 levels in order SS > TT > FF
   handoff lef-vxu PASS: macro vxu of 390.960 x 156.060 um with the 885 pins of lib/vxu_slow.lib

A clean checkout of commit 9e64719 (run clean_4) gave the same read-back
and the same demonstration, with the same figures.

On outputs, the latest fast arc is at most 0.50 of the slow one in the lane
views and 0.55 in the unit views. ``make handoff-check-demo``, whose damaged
copy now also has the unit abstract cut in half and the unit's slow view
written over its fast one under the fast library name, failed in exactly
the expected steps:

.. code-block:: text

   handoff corners FAIL: 671 faults, first: vxu_lane_typ.lib: a group is not closed
   handoff lef-vxu FAIL: lef/vxu.lef does not read (ODB-0292)
   hand-off read-back of build/checks/handoff-demo/views failed in: manifest
   floorplan gds sdc-lane_func liberty-vxu_lane corners lef-vxu

Of the 671 faults, 670 are the unit's 335 outputs, latest and earliest,
with equal SS and FF delays, for example ``axi_arready`` at 892.2, 608.7
and 892.2 ps at SS, TT and FF.

The unit's slow view was compared once with flat timing of the unit at
SS, with each view's cell driven as the constraints drive ``clk`` and 5 fF
on each output. The view carries no OCV derate, and flat timing applies 5%
late and early, so its figures are listed below with the derate taken out.

===============  ==============  ==============  ==============  ==============
output           view, late      flat / 1.05     view, early     flat / 0.95
===============  ==============  ==============  ==============  ==============
``cmpl_valid``   769.9           768.1           671.1           671.8
``st_valid``     562.2           559.3           492.6           491.2
``disp_ready``   692.8           688.0           502.7           501.7
``ld_ready``     577.4           575.5           506.8           507.5
``axi_bvalid``   568.5           564.3           490.4           488.8
===============  ==============  ==============  ==============  ==============

Figures in ps, rising output. The view is up to 4.8 ps later, and flat
timing reads the top's parasitics from the sign-off extraction, where the
view reads the flow's.

4 Not checked
=============

The views cover the functional mode only. Setup and hold arcs at the unit's
inputs were read back for their pins and corner files but were not
compared with flat timing, and the comparison above was made once by hand
at SS, not by a check.
