.. ==========================================================================
.. release_2.rst : release 1.1, clean build and release runs
.. ==========================================================================

================
Release 1.1
================

1 Run
=====

The release candidate is commit 9e64719. Its design files are those of
commit 27188f7, which places and routes the top against the lane's port
budgets (record "Top placed and routed against the lane budgets"). The lane
is that of release 1.0. Against release 1.0 the candidate also adds timing
coverage to the flat timing check (record "Flat timing: timing coverage")
and the unit's own abstract and timing views to the hand-off (record "Unit
timing views").

From a clean checkout of the candidate, ``make signoff`` rebuilt both levels
from the RTL to GDS, ran the sign-off command on the lane and then on the
top, and ran the project's own checks. ``make handoff``, ``make
handoff-check`` and ``make handoff-check-demo`` followed, and then
``signoff run --release`` on each level with an output folder of its own.
The figures of every run matched the record in ``runs/signoff.csv``. The
commits after 9e64719 change records and documents only.

2 Verdicts
==========

The verdict lines of the runs read as follows.

.. code-block:: text

   make signoff, lane:      SIGNOFF PASS lane: 29 passed; not applicable: frozen,
                              antenna, rebuilt, levels, faults
   make signoff, top:       SIGNOFF OPEN vxu (not signed off): 29 passed; open: goals;
                              not applicable: frozen, antenna, rebuilt, faults
   release, lane:           SIGNOFF PASS lane: 29 passed; not applicable: frozen,
                              antenna, rebuilt, levels, faults
   release, top:            SIGNOFF FAIL vxu (not signed off): 29 passed; failed: goals;
                              not applicable: frozen, antenna, rebuilt, faults

   open goal of the top:    fail die_area_um2: 61013 (at most 52300) [open: 61,013 um2
                              against 52,300; ...]

The lane is signed off. The top passes every check of the sign-off command
but its die area goal, which is listed in ``signoff/pending``, so the unit
is not signed off.

Every own check passed but the listed floorplan target of the top:

.. code-block:: text

   check-floorplan-vxu  failed, listed in signoff/pending as top-utilization
   flat-timing  passed

The hand-off read-back passed every step on the 33 views of the release
build, and failed, as it must, on the damaged copy:

.. code-block:: text

   hand-off read-back of build/handoff passed
   hand-off read-back of build/checks/handoff-demo/views failed in: manifest
     floorplan gds sdc-lane_func liberty-vxu_lane corners lef-vxu

3 Against release 1.0
=====================

The figures of this release against release 1.0 (record "Release 1.0") are
listed below.

=====================================  ==================  ==================
figure                                 release 1.0         release 1.1
=====================================  ==================  ==================
verdict, lane                          SIGNOFF PASS        SIGNOFF PASS
verdict, top (release run)             FAIL, goals         FAIL, goals
setup slack at SS, lane                +61.2 ps            +61.2 ps
hold slack at FF, lane                 +5.5 ps             +5.5 ps
setup slack at SS, top                 +66.7 ps            +79.1 ps
hold slack at FF, top                  +9.2 ps             +8.3 ps
flat setup at SS, func                 +60.0 ps            +60.0 ps
flat hold at FF, both modes            +5.5 ps             +5.5 ps
lane port budgets, negative entries    3 of 272            0 of 272
top registers from the lanes' mean     -9.9 to +9.8 ps     -9.1 to +13.0 ps
trunk to the lane clock pins           145.6 to 152.4 ps   143.9 to 149.1 ps
latest sink from the clock port        367.0 ps            361.8 ps
skew across the hierarchy              27.9 ps             26.8 ps
static IR drop, lane plus top          0.78 % + 1.43 %     0.78 % + 1.49 %
cell area, lane and top                5,037.8, 2,527.8    5,037.8, 2,591.0
hand-off views                         29                  33
=====================================  ==================  ==================

4 Not done
==========

The die area goal and the top's utilization stay open, for the cause in
record "Turned dispatch buffer macro: pin escape trial". The register file
macros have typical views only, so their paths and the IR figures are
estimates. The unit's views cover the functional mode only.
