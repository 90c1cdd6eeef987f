.. ==========================================================================
.. release_1.rst : release 1.0, clean build and release runs
.. ==========================================================================

================
Release 1.0
================

1 Run
=====

The release candidate is commit 5d0c9d5. From a clean checkout of it,
``make signoff`` rebuilt both levels from the RTL to GDS, ran the sign-off
command on the lane and then on the top, and ran the project's own checks.
``signoff run --release`` then ran on each level with an output folder of
its own. The figures of both kinds of run matched the record in
``runs/signoff.csv``, which whole runs with ``--record`` had written on a
clean build of commit d89ed2f, whose design files are the same. On the same
build, ``make handoff``, ``make handoff-check`` and ``make handoff-check-demo``
ran. The commits after 5d0c9d5 change records and documents only.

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
but its die area goal, which is listed in ``signoff/pending``, so the plain
run leaves it open and the release run, where an open item fails, fails
it. The unit is therefore not signed off.

The project's own checks read as follows.

.. code-block:: text

   check-floorplan-lane  passed
   check-floorplan-vxu  failed, listed in signoff/pending as top-utilization
   check-scan-lane  passed
   check-scan-vxu  passed
   check-xprop-rtl  passed
   check-xprop-netlist  passed
   check-slvt  passed
   check-clock-lane  passed
   check-clock-vxu  passed
   flat-timing  failed, listed in signoff/pending as lane-port-budgets
   check-ir  passed
   check-mask-netlist  passed

The hand-off read-back passed every step on the 29 views of the release
build, and failed, as it must, on the damaged copy:

.. code-block:: text

   hand-off read-back of build/handoff passed
   hand-off read-back of build/checks/handoff-demo/views failed in: manifest
     floorplan gds sdc-lane_func liberty

3 Against the last closure run
==============================

The figures of the release against the third whole sign-off runs (record
"Third whole sign-off runs of both levels", commit 9a8620d) are listed
below.

=====================================  ==================  ==================
figure                                 closure, 9a8620d    release, 5d0c9d5
=====================================  ==================  ==================
verdict, lane                          SIGNOFF PASS        SIGNOFF PASS
verdict, top                           FAIL, electrical    SIGNOFF OPEN
setup slack at SS, lane                +46.8 ps            +61.2 ps
hold slack at FF, lane                 +4.2 ps             +5.5 ps
setup slack at SS, top                 +74.1 ps            +66.7 ps
hold slack at FF, top                  +10.0 ps            +9.2 ps
worst slew, top (limit at the pin)     308.6 ps (297.1)    181.2 ps (320)
flat setup at SS, func                 +45.3 ps            +60.0 ps
flat hold at FF, both modes            +4.3 ps             +5.5 ps
lane port budgets, negative entries    0 of 272            3 of 272
top registers from the lanes' mean     -8.0 to +14.4 ps    -9.9 to +9.8 ps
trunk to the lane clock pins           165.2 to 168.7 ps   145.6 to 152.4 ps
latest sink from the clock port        382.5 ps            367.0 ps
skew across the hierarchy              23.9 ps             27.9 ps
lane clock, latest sink and skew       224.1 and 20.3 ps   226.0 and 20.7 ps
static IR drop, lane plus top          0.78 % + 1.61 %     0.78 % + 1.43 %
cell area, lane and top                5,045.3, 2,560.5    5,037.8, 2,527.8
mutants, top, all and control          96.7 %, 80 %        96.7 %, 85 %
=====================================  ==================  ==================

The scan enable fix (record "Third whole sign-off runs of both levels",
section 3) changed the top's placement, which moved two lane port paths of
lane 0 outside their budgets (record "Lane port rebudget", section 5).

4 Not done
==========

The die area goal and the top's utilization stay open, for the cause in
record "Turned dispatch buffer macro: pin escape trial". Three entries of
the lane port budget table stay open, because the top's flow does not time
its side of the lane ports against the budgets. The register file macros
have typical views only, so their paths and the IR figures are estimates.
