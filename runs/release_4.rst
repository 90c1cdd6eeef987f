.. ==========================================================================
.. release_4.rst : first build of release 1.3, both speed grades
.. ==========================================================================

==============================
Release 1.3: first build
==============================

This build of commit c5504c0 missed one margin of the release: the top's
hold slack at FF fell under release 1.2's in both grades (section 4). The
cure is in record "Top hold margin on the input ports", and release 1.3 is
the second build, of commit 1a9dd01, in record "Release 1.3". The figures
below are those of the first build.

1 Run
=====

The release candidate is commit c5504c0. It adds the power recovery of
record "Power recovery", planned from record "Power breakdown", to the
flow of both grades, with the same frozen RTL (a1b0e55), floorplan,
macros, pins, power grid and scan. The goals of the release, at most 27.55
mW a lane and 137.8 mW for the unit at 900 MHz, stand in
``signoff/lane.toml`` and ``signoff/vxu.toml``.

From one clean checkout of the candidate (``/work/rel13``, with ``build/``
a link to an empty folder), the runs below were made in this order, with
the Makefile's default thread counts:

1. ``make SIGNOFF_FLAGS=--record signoff``: both levels of the 900 MHz
   grade from the RTL to GDS, the sign-off command on the lane and then the
   top, recording their figures in ``runs/signoff.csv``, and the own checks
   (run clean_7, 57 minutes; a first start of its lane run was stopped by
   hand and restarted).
2. ``make check-clock-trunk-demo`` and ``make handoff handoff-check
   handoff-check-demo``.
3. ``make GRADE=1ghz SIGNOFF_FLAGS=--record signoff`` (run clean_7_1ghz),
   its flow built beside step 1.
4. ``make GRADE=1ghz views-vxu handoff handoff-check handoff-check-demo``.
5. ``signoff run --release`` on ``lane``, ``vxu``, ``lane-1ghz`` and
   ``vxu-1ghz``, each into an output folder of its own (runs release_5).

The commits after c5504c0 change records, documents, ``runs/signoff.csv``
and the lane port budget tables, which this clean build wrote, and the
text of ``signoff/pending``: its row ``top-hold-margin`` was added before
the release runs, and the figures of its utilization row were brought up
to date after them; no key changed.

2 Verdicts
==========

The verdict lines of the runs read as follows.

.. code-block:: text

   clean_7, lane:            SIGNOFF OPEN lane (not signed off): 27 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, levels, faults, record
   clean_7, top:             SIGNOFF OPEN vxu (not signed off): 27 passed; open: levels,
                               goals; not applicable: frozen, antenna, rebuilt, faults, record
   clean_7_1ghz, lane:       SIGNOFF PASS lane-1ghz: 28 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults, record
   clean_7_1ghz, top:        SIGNOFF OPEN vxu-1ghz (not signed off): 28 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, faults, record
   release_5, lane:          SIGNOFF FAIL lane (not signed off): 28 passed; failed: goals;
                               not applicable: frozen, antenna, rebuilt, levels, faults
   release_5, top:           SIGNOFF FAIL vxu (not signed off): 28 passed; failed: levels,
                               goals; not applicable: frozen, antenna, rebuilt, faults
   release_5, lane-1ghz:     SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   release_5, vxu-1ghz:      SIGNOFF FAIL vxu-1ghz (not signed off): 29 passed; failed:
                               goals; not applicable: frozen, antenna, rebuilt, faults

   open goals:               fail power_mw: 28.16 (at most 27.55)            (lane)
                             fail die_area_um2: 61013 (at most 52300)        (both tops)
                             fail power_mw: 140.67 (at most 137.8)           (top, 900 MHz)
                             fail vxu_lane: build/signoff/lane/report.json says OPEN
                                                                             (levels, 900 MHz)

The runs of make signoff recorded their figures (``--record``), so their
record check is not applicable; each release run compared its figures with
that record, and its record check passed. A release run fails an open
item.

The open items are the power goals of release 1.3 at 900 MHz, the die area
goal of both tops, and at 900 MHz the top's check of levels, which reads
the lane's verdict, OPEN on its power goal. Each is listed in
``signoff/pending``. No level is signed off at 900 MHz; the 1 GHz lane is.

The own checks of both grades passed but the listed floorplan target of the
top (utilization 19.8% at 900 MHz, 20.0% at 1 GHz):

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
   flat-timing  passed
   check-ir  passed
   check-mask-netlist  passed

``make check-clock-trunk-demo`` failed, as it must:

.. code-block:: text

   CLOCK FAIL: u_lane0 trunk, lane set's latency 160.3 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 156.1 ps over 145.0 ps; u_lane2 trunk, lane set's latency 157.9 ps
     over 145.0 ps; u_lane3 trunk, lane set's latency 155.8 ps over 145.0 ps
   the clock check failed the lane trunks over 145 ps, as it must

The hand-off of each grade held 33 views and read back in every step, and
its damaged copy failed, as it must, in exactly the expected steps:

.. code-block:: text

   hand-off read-back of build/handoff passed
   hand-off read-back of build/checks/handoff-demo/views failed in: manifest floorplan
     gds sdc-lane_func liberty-vxu_lane corners lef-vxu
   hand-off read-back of build/1ghz/handoff passed
   hand-off read-back of build/1ghz/checks/handoff-demo/views failed in: manifest
     floorplan gds sdc-lane_func liberty-vxu_lane corners lef-vxu

3 Release 1.2 against both grades of 1.3
========================================

===================================  ===============  ===============  ===============  ===============
figure                               1.2, 900 MHz     1.3, 900 MHz     1.2, 1 GHz       1.3, 1 GHz
===================================  ===============  ===============  ===============  ===============
verdict, lane                        SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF PASS     SIGNOFF PASS
verdict, top (make signoff)          OPEN, die area   OPEN, goals      OPEN, die area   OPEN, die area
power, lane                          28.534 mW        28.160 mW        31.297 mW        30.958 mW
power, unit                          142.554 mW       140.671 mW       156.236 mW       154.648 mW
non-macro power, lane                9.762 mW         9.388 mW         10.919 mW        10.581 mW
non-macro power, top                 8.426 mW         8.040 mW         9.467 mW         9.232 mW
setup slack at SS, lane              +61.2 ps         +47.8 ps         +52.2 ps         +42.6 ps
hold slack at FF, lane               +5.5 ps          +12.2 ps         +6.1 ps          +7.3 ps
setup slack at SS, top               +79.1 ps         +71.3 ps         +12.4 ps         +6.2 ps
hold slack at FF, top                +8.3 ps          +6.0 ps          +10.2 ps         +9.7 ps
flat setup at SS, func               +60.0 ps         +46.4 ps         +12.3 ps         +6.3 ps
flat hold at SS and FF               +18.6, +5.5 ps   +27.6, +5.8 ps   +15.1, +6.1 ps   +30.8, +7.4 ps
lane port budgets, worst entry       +11.9 ps         +14.1 ps         +18.3 ps         +12.8 ps
trunk to the lane clock pins         143.9 to 149.1   155.8 to 160.3   153.3 to 166.7   155.8 to 160.2
top registers from the lanes' mean   -9.1 to +13.0    -12.6 to +17.1   -10.1 to +13.1   -13.9 to +12.4
latest sink from the clock port      361.8 ps         375.9 ps         380.6 ps         373.9 ps
skew across the hierarchy            26.8 ps          29.7 ps          45.0 ps          34.8 ps
static IR drop, lane and top         0.78%, 1.49%     0.78%, 1.48%     0.84%, 1.53%     0.84%, 1.54%
cell area, lane and top (um2)        5,037.8, 2,591   4,981.0, 2,433   5,086.5, 2,513   5,050.5, 2,492
SLVT share                           0%               0%               0%               0%
hand-off views                       33               33               33               33
===================================  ===============  ===============  ===============  ===============

4 Not done
==========

Neither power goal is met: a lane draws 28.16 mW against 27.55 mW and the
unit 140.67 mW against 137.8 mW at 900 MHz, after three attempts at each
level (record "Power recovery", section 5). The top's hold slack at FF is
under release 1.2's in both grades (+6.0 against +8.3 ps, +9.7 against
+10.2 ps). The die area goal and the top's utilization stay open in both
grades, for the cause in record "Turned dispatch buffer macro: pin escape
trial". The register file macros have typical views only, so their paths,
the power and the IR figures are estimates; the 1 GHz grade's rest on the
macros' locked power at 900 MHz. No tag was made; the release is commit
c5504c0, recorded in the commit that adds this record.
