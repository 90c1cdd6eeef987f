.. ==========================================================================
.. release_6.rst : release 2.0, both speed grades from one clean checkout
.. ==========================================================================

================
Release 2.0
================

1 Run
=====

Release 2.0 is commit 7665bcf. It holds the RTL power measures of record
"Power at the RTL" (Shendi-VXU specification, section 18), with the RTL
frozen at commit cde6212, the scan chains stitched by clock net, the
lane's hold margin of 16 ps, the top's ECO stage keeping the lane trunks
10 ps inside the lane set's latency by its own estimate, and the ECO step
that centres the top's registers on the lanes' mean (record "Top register
window"). The floorplan, outline, macros and their placement, pins, power
grid, scan ports, locked limits and the lane constraint set with its
budgets are release 1.3's.

Two earlier release builds were superseded. The first, of commit 56353e5
(run rtl_release_0), gave the same lane, byte for byte, but its top's
clock check read three lane trunks at 166.4 to 170.1 ps, where the ECO
stage had kept them within 165 ps by its own estimate; commit 4f8ef50
added the ECO stage's trunk margin. The second, of 4f8ef50 (runs clean_9,
clean_9_1ghz and release_7), met every target of the 1 GHz grade that the
release keeps, but at 900 MHz its clock check read the top's registers at
-4.9 to +20.0 ps from the lanes' mean, on the limit of their window, and
failed it; commit 7665bcf adds the step that centres them. The figures of
clean_9 that this record used to give are in ``runs/runs.csv``.

From one clean checkout of 7665bcf (with ``build/`` a link to an empty
folder), the runs below were made in this order, one at a time:

1. ``make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff``: both levels
   from synthesis to GDS, the sign-off command on the lane and then the
   top, recording their figures in ``runs/signoff.csv``, and the own
   checks (run clean_10, about 29 minutes).
2. ``make handoff``, ``make handoff-check``, ``make handoff-check-demo``
   and ``make check-clock-trunk-demo``.
3. ``make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff`` (run
   clean_10_1ghz, about 36 minutes).
4. The runs of step 2 with ``GRADE=1ghz``.
5. ``signoff run --release`` on ``lane``, ``vxu``, ``lane-1ghz`` and
   ``vxu-1ghz``, each into a folder of its own under ``build/release/``
   (runs release_8, about 13 minutes each).

The flow's power of each stage and the pictures were made from the same
build after step 1 and step 3 (``make power-lane``, ``make power-vxu``,
``make power-breakdown-lane`` and ``make power-breakdown-vxu``); the
pictures came out identical to those of clean_9, and the lane's final DEF
of each grade is byte-identical to clean_9's. At 1 GHz the new step was
not triggered, and both final DEFs are byte-identical to clean_9_1ghz's.

The commits after 7665bcf change records, documents, ``runs/signoff.csv``
and the lane port budget tables, which this clean build wrote. The
hand-off manifests say "working tree modified" for that reason: the build
had rewritten the record files when the views were gathered.

2 Verdicts
==========

The verdicts of the runs, from their logs:

===================  ==========  ============================================================
run                  level       verdict
===================  ==========  ============================================================
clean_10             lane        SIGNOFF PASS, 28 passed
clean_10             vxu         SIGNOFF OPEN (not signed off), 28 passed; open: goals
clean_10_1ghz        lane-1ghz   SIGNOFF PASS, 28 passed
clean_10_1ghz        vxu-1ghz    SIGNOFF OPEN (not signed off), 28 passed; open: goals
release_8            lane        SIGNOFF PASS, 29 passed; record 16 of 16
release_8            vxu         SIGNOFF FAIL (not signed off), 29 passed; failed: goals
release_8            lane-1ghz   SIGNOFF PASS, 29 passed; record 16 of 16
release_8            vxu-1ghz    SIGNOFF FAIL (not signed off), 29 passed; failed: goals
===================  ==========  ============================================================

The one open goal in each top run is ``die_area_um2``, 61,013 against at
most 52,300 um2. The checks that are not applicable are those of release
1.3's runs: frozen, antenna, rebuilt and faults, with levels at the lane
and record in the runs of make signoff, which recorded their figures
(``--record``). Each release run compared its figures with that record,
and its record check passed (16 of 16 items in each lane run, 17 of 17 in
each top run); the top's check of levels passed on the lane's release
verdict. A release run fails an open item. The only open item of the
sign-off command is the die area goal of both tops, listed in
``signoff/pending``. Both lanes are signed off in both grades.

The own checks of both grades passed but the listed floorplan target of
the top (utilization 20.0% in both grades, row ``top-utilization``):
check-floorplan-lane, check-scan-lane and -vxu, check-xprop-rtl and
-netlist, check-slvt, check-clock-lane and -vxu, flat-timing, check-ir and
check-mask-netlist passed; check-floorplan-vxu failed as listed. The
clock check of the top at 900 MHz read:

.. code-block:: text

   lanes' mean arrival                      371.3 ps
   own sinks, earliest from mean            -10.3 ps
   own sinks, latest from mean              +13.5 ps
   trunks to the lane clock pins            163.3, 160.7, 158.7, 155.7 ps   limit 165.0
   latest sink                              385.1 ps   limit  590.0
   skew across the hierarchy                 28.5 ps   limit  100.0
   CLOCK PASS (slow)

``make check-clock-trunk-demo``, which runs the clock check against a
trunk limit of 145 ps, failed as it must in both grades, on all four
trunks (163.3 to 155.7 ps at 900 MHz, 157.5 to 151.6 ps at 1 GHz).

The hand-off of each grade held 33 views and read back in every step, and
its damaged copy failed, as it must, in exactly the expected steps:
manifest, floorplan, gds, sdc-lane_func, liberty-vxu_lane, corners and
lef-vxu.

3 Release 1.3 against both grades of 2.0
========================================

Release 1.3 is the clean build of 1a9dd01 (runs clean_8 and clean_8_1ghz);
release 2.0 is this build (clean_10 and clean_10_1ghz).

===================================  ===============  ===============  ===============  ===============
figure                               1.3, 900 MHz     2.0, 900 MHz     1.3, 1 GHz       2.0, 1 GHz
===================================  ===============  ===============  ===============  ===============
verdict, lane                        SIGNOFF OPEN     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
verdict, top (make signoff)          OPEN, goals      OPEN, die area   OPEN, die area   OPEN, die area
power, lane                          28.160 mW        25.564 mW        30.958 mW        28.084 mW
power, unit                          140.614 mW       129.255 mW       154.562 mW       141.640 mW
non-macro power, lane                9.388 mW         6.809 mW         10.581 mW        7.702 mW
non-macro power, top                 7.983 mW         7.007 mW         9.146 mW         7.721 mW
power goals, lane and unit           27.55, 137.8     27.55, 137.8     none             30.20, 150.9
setup slack at SS, lane              +47.8 ps         +56.3 ps         +42.6 ps         +36.6 ps
hold slack at FF, lane               +12.2 ps         +16.1 ps         +7.3 ps          +15.7 ps
setup slack at SS, top               +69.8 ps         +69.7 ps         +5.9 ps          +28.5 ps
hold slack at FF, top                +10.4 ps         +10.3 ps         +12.0 ps         +11.6 ps
flat setup at SS, func               +46.4 ps         +55.4 ps         +5.9 ps          +26.6 ps
flat hold at SS and FF               +31.6, +9.2 ps   +30.5, +10.3 ps  +30.8, +9.5 ps   +31.8, +11.6 ps
lane port budgets, worst entry       +14.0 ps         +15.9 ps         +11.8 ps         +15.7 ps
lane clock, latest and skew          224.2, 20.0 ps   238.4, 21.7 ps   224.5, 29.5 ps   231.0, 18.6 ps
trunk to the lane clock pins         155.6 to 160.5   155.7 to 163.3   155.8 to 160.2   151.6 to 157.5
top registers from the lanes' mean   -12.9 to +16.9   -10.3 to +13.5   -14.2 to +13.1   -9.4 to +10.9
latest sink from the clock port      375.7 ps         385.1 ps         373.7 ps         377.1 ps
skew across the hierarchy            29.8 ps          28.5 ps          34.6 ps          28.9 ps
static IR drop, lane and top         0.78%, 1.49%     0.77%, 1.06%     0.84%, 1.53%     0.84%, 1.15%
cell area, lane and top (um2)        4,981.0, 2,433   4,890.5, 2,454   5,050.5, 2,492   4,978.5, 2,487
synthesized cells, lane and top      24,896, 10,386   24,622, 10,831   25,143, 10,847   25,209, 11,005
SLVT share                           0%               0% (3 cells)     0%               0%
hand-off views                       33               33               33               33
===================================  ===============  ===============  ===============  ===============

Every power goal of both grades is met, and the top's own power is under
the 7.58 and 8.52 mW that it is held to. Every margin that the release
keeps holds in both grades, setup at SS of at least +15 ps at 900 MHz and
non-negative at 1 GHz and hold at FF at least release 1.2's, at each level
and in flat timing; so do the lane's insertion and skew, the trunks, the
top registers' window, the insertion and skew across the hierarchy, the
SLVT share (three top clock buffers of SLVT at 900 MHz), the IR drop and
the electrical checks.

4 Rebuild on a replaced machine
===============================

The machine that made the runs above was replaced. On the new one, a
clean checkout of 7665bcf was built again with the same steps 1 to 5
(runs clean_11, clean_11_1ghz and release_9), with the pictures of each
grade (``make pictures``, and the final pictures from the final DEFs).
Every figure that the sign-off runs recorded in ``runs/signoff.csv`` and
every entry of the per-instance lane port budget tables of both grades
came out equal to those of clean_10 and clean_10_1ghz, file for file, and
every picture of ``doc/images`` came out byte-identical. The record check
of each release run passed (16 of 16 items in each lane run, 17 of 17 in
each top run). The final DEFs of the earlier machine were not
kept, so they were not compared. The verdict lines, as logged:

.. code-block:: text

   clean_11, lane:        SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna,
                            rebuilt, levels, faults, record
   clean_11, top:         SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals;
                            not applicable: frozen, antenna, rebuilt, faults, record
   clean_11_1ghz, lane:   SIGNOFF PASS lane-1ghz: 28 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults, record
   clean_11_1ghz, top:    SIGNOFF OPEN vxu-1ghz (not signed off): 28 passed; open: goals;
                            not applicable: frozen, antenna, rebuilt, faults, record
   release_9, lane:       SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna,
                            rebuilt, levels, faults
   release_9, top:        SIGNOFF FAIL vxu (not signed off): 29 passed; failed: goals;
                            not applicable: frozen, antenna, rebuilt, faults
   release_9, lane-1ghz:  SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults
   release_9, vxu-1ghz:   SIGNOFF FAIL vxu-1ghz (not signed off): 29 passed; failed:
                            goals; not applicable: frozen, antenna, rebuilt, faults

   open goal:  fail die_area_um2: 61013 (at most 52300)             (both tops)

The own checks of both grades read as in clean_10: every one passed but
the listed floorplan check of the top. ``make check-clock-trunk-demo``
failed as it must, and the hand-off's damaged copy failed in the expected
steps, in both grades:

.. code-block:: text

   CLOCK FAIL: u_lane0 trunk, lane set's latency 163.3 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 160.7 ps over 145.0 ps; u_lane2 trunk, lane set's latency 158.7 ps
     over 145.0 ps; u_lane3 trunk, lane set's latency 155.7 ps over 145.0 ps
   (GRADE=1ghz)
   CLOCK FAIL: u_lane0 trunk, lane set's latency 155.8 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 153.4 ps over 145.0 ps; u_lane2 trunk, lane set's latency 157.5 ps
     over 145.0 ps; u_lane3 trunk, lane set's latency 151.6 ps over 145.0 ps
   hand-off read-back of build/handoff passed
   hand-off read-back of build/checks/handoff-demo/views failed in: manifest floorplan
     gds sdc-lane_func liberty-vxu_lane corners lef-vxu
   hand-off read-back of build/1ghz/handoff passed
   hand-off read-back of build/1ghz/checks/handoff-demo/views failed in: manifest
     floorplan gds sdc-lane_func liberty-vxu_lane corners lef-vxu

Run times on the new machine: 29 minutes for the 900 MHz ``make
signoff``, 28 minutes for the 1 GHz one, and 12 to 14 minutes for each
release run.

5 Not done
==========

The die area goal and the top's utilization stay open in both grades, for
the cause in record "Turned dispatch buffer macro: pin escape trial"; the
unit is not signed off in either grade. The register file macros have
typical views only, so their paths, the power and the IR figures are
estimates; the 1 GHz grade's rest on the macros' locked power at 900 MHz.
The flow's power of each stage was compared at 900 MHz only; the 1 GHz
grade is compared at sign-off. No tag was made; the release is commit
7665bcf, recorded in the commit that adds this version of the record.
