.. ==========================================================================
.. release_5.rst : release 1.3, both speed grades from one clean checkout
.. ==========================================================================

================
Release 1.3
================

1 Run
=====

Release 1.3 is commit 1a9dd01. It holds the power recovery of record
"Power recovery", planned from record "Power breakdown", and the top's hold
margin on its input paths of record "Top hold margin on the input ports",
with the same frozen RTL (a1b0e55), floorplan, macros, pins, power grid and
scan as release 1.2. Its first build, of commit c5504c0 (record "Release
1.3: first build"), met every margin but the top's hold at FF; commit
1a9dd01 changes the top's flow on global routes alone, and its lane layouts
(DEF and views) came out byte for byte the same as the first build's.

From one clean checkout of 1a9dd01 (``/work/rel131``, with ``build/`` a
link to an empty folder, and an empty home folder), the runs below were
made in this order, one at a time:

1. ``make views-lane final-vxu`` (2.0 minutes), then the same with
   ``GRADE=1ghz`` (2.4 minutes): both levels of each grade from synthesis
   to the routed GDS, with the views and the pictures.
2. ``make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff``: the sign-off
   command on the lane and then the top, recording their figures in
   ``runs/signoff.csv``, and the own checks (run clean_8, 26 minutes).
3. ``make handoff``, ``make handoff-check``, ``make handoff-check-demo``
   and ``make check-clock-trunk-demo`` (42 seconds together).
4. ``make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff`` (run
   clean_8_1ghz, 24 minutes).
5. The runs of step 3 with ``GRADE=1ghz``.
6. ``signoff run --release`` on ``lane``, ``vxu``, ``lane-1ghz`` and
   ``vxu-1ghz``, each into a folder of its own under ``build/release/``
   (runs release_6).

The same build had been made once before on another machine, which was
replaced during its release runs; its runs of steps 1 to 5 gave the same
``runs/signoff.csv``, budget tables and pictures, byte for byte, as this
one, and its release runs did not finish. The continuous integration
script passed on a fresh clone of 1a9dd01 beside step 2 (968 s).

The commits after 1a9dd01 change records, documents, ``runs/signoff.csv``
and the lane port budget tables, which this clean build wrote, and
``signoff/pending``, whose project row ``top-hold-margin`` was removed once
the build had met the margin; no other row changed. The hand-off manifests
say "working tree modified" for that reason: the build had rewritten those
record files when the views were gathered.

2 Verdicts
==========

The verdict lines of the runs read as follows.

.. code-block:: text

   clean_8, lane:            SIGNOFF OPEN lane (not signed off): 27 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, levels, faults, record
   clean_8, top:             SIGNOFF OPEN vxu (not signed off): 27 passed; open: levels,
                               goals; not applicable: frozen, antenna, rebuilt, faults, record
   clean_8_1ghz, lane:       SIGNOFF PASS lane-1ghz: 28 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults, record
   clean_8_1ghz, top:        SIGNOFF OPEN vxu-1ghz (not signed off): 28 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, faults, record
   release_6, lane:          SIGNOFF FAIL lane (not signed off): 28 passed; failed: goals;
                               not applicable: frozen, antenna, rebuilt, levels, faults
   release_6, top:           SIGNOFF FAIL vxu (not signed off): 28 passed; failed: levels,
                               goals; not applicable: frozen, antenna, rebuilt, faults
   release_6, lane-1ghz:     SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   release_6, vxu-1ghz:      SIGNOFF FAIL vxu-1ghz (not signed off): 29 passed; failed:
                               goals; not applicable: frozen, antenna, rebuilt, faults

   open goals:               fail power_mw: 28.16 (at most 27.55)            (lane)
                             fail die_area_um2: 61013 (at most 52300)        (both tops)
                             fail power_mw: 140.61 (at most 137.8)           (top, 900 MHz)
                             fail vxu_lane: build/release/lane/report.json says FAIL
                                                                             (levels, 900 MHz)

The runs of make signoff recorded their figures (``--record``), so their
record check is not applicable; each release run compared its figures with
that record, and its record check passed (16 of 16 items in each lane run,
17 of 17 in each top run). A release run fails an open item. The open
items are the power goals of release 1.3 at 900 MHz, the die area goal of
both tops, and at 900 MHz the top's check of levels, which reads the
lane's verdict, open on its power goal (OPEN in make signoff, FAIL in the
release run). Each is listed in ``signoff/pending``. No level is signed
off at 900 MHz; the 1 GHz lane is.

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

``make check-clock-trunk-demo`` failed, as it must, in both grades:

.. code-block:: text

   CLOCK FAIL: u_lane0 trunk, lane set's latency 160.5 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 156.3 ps over 145.0 ps; u_lane2 trunk, lane set's latency 157.8 ps
     over 145.0 ps; u_lane3 trunk, lane set's latency 155.6 ps over 145.0 ps
   the clock check failed the lane trunks over 145 ps, as it must
   (GRADE=1ghz)
   CLOCK FAIL: u_lane0 trunk, lane set's latency 160.2 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 158.0 ps over 145.0 ps; u_lane2 trunk, lane set's latency 157.2 ps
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

Release 1.2 is the clean build of 9facd9f's design (runs clean_6 and
clean_6_1ghz); release 1.3 is this build (clean_8 and clean_8_1ghz).

===================================  ===============  ===============  ===============  ===============
figure                               1.2, 900 MHz     1.3, 900 MHz     1.2, 1 GHz       1.3, 1 GHz
===================================  ===============  ===============  ===============  ===============
verdict, lane                        SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF PASS     SIGNOFF PASS
verdict, top (make signoff)          OPEN, die area   OPEN, goals      OPEN, die area   OPEN, die area
power, lane                          28.534 mW        28.160 mW        31.297 mW        30.958 mW
power, unit                          142.554 mW       140.614 mW       156.236 mW       154.562 mW
non-macro power, lane                9.762 mW         9.388 mW         10.919 mW        10.581 mW
non-macro power, top                 8.426 mW         7.983 mW         9.467 mW         9.146 mW
setup slack at SS, lane              +61.2 ps         +47.8 ps         +52.2 ps         +42.6 ps
hold slack at FF, lane               +5.5 ps          +12.2 ps         +6.1 ps          +7.3 ps
setup slack at SS, top               +79.1 ps         +69.8 ps         +12.4 ps         +5.9 ps
hold slack at FF, top                +8.3 ps          +10.4 ps         +10.2 ps         +12.0 ps
flat setup at SS, func               +60.0 ps         +46.4 ps         +12.3 ps         +5.9 ps
flat hold at SS and FF               +18.6, +5.5 ps   +31.6, +9.2 ps   +15.1, +6.1 ps   +30.8, +9.5 ps
lane port budgets, worst entry       +11.9 ps         +14.0 ps         +18.3 ps         +11.8 ps
trunk to the lane clock pins         143.9 to 149.1   155.6 to 160.5   153.3 to 166.7   155.8 to 160.2
top registers from the lanes' mean   -9.1 to +13.0    -12.9 to +16.9   -10.1 to +13.1   -14.2 to +13.1
latest sink from the clock port      361.8 ps         375.7 ps         380.6 ps         373.7 ps
skew across the hierarchy            26.8 ps          29.8 ps          45.0 ps          34.6 ps
static IR drop, lane and top         0.78%, 1.49%     0.78%, 1.49%     0.84%, 1.53%     0.84%, 1.53%
cell area, lane and top (um2)        5,037.8, 2,591   4,981.0, 2,433   5,086.5, 2,513   5,050.5, 2,492
SLVT share                           0%               0%               0%               0%
hand-off views                       33               33               33               33
===================================  ===============  ===============  ===============  ===============

Every margin that release 1.3 keeps holds in both grades: setup at SS of
at least +15 ps at 900 MHz and non-negative at 1 GHz, at each level and in
flat timing, and hold at FF at least release 1.2's at each level and in
flat timing. The top's worst hold at FF is now a scan path inside a port
block (``u_port0.std_data_q[6]`` to ``u_port0.std_data_q[31]``, +10.4 ps
at 900 MHz; ``u_port1.ldw_data_q[50]`` to ``u_port1.ldw_data_q[55]``,
+12.0 ps at 1 GHz); no path from an input port is among the five worst of
its group. The top's own power fell by a further 0.057 mW at 900 MHz and
0.086 mW at 1 GHz against the first build, the delay cells on the input
paths drawing less than the buffers that they replaced.

4 Not done
==========

Neither power goal is met: a lane draws 28.16 mW against 27.55 mW and the
unit 140.61 mW against 137.8 mW at 900 MHz, after three attempts at each
level (record "Power recovery", section 5); the lane's own power is 3.8%
under release 1.2's and the top's 5.3%, against the tenth that the goals
ask. The die area goal and the top's utilization stay open in both grades,
for the cause in record "Turned dispatch buffer macro: pin escape trial".
The register file macros have typical views only, so their paths, the
power and the IR figures are estimates; the 1 GHz grade's rest on the
macros' locked power at 900 MHz. No tag was made; the release is commit
1a9dd01, recorded in the commit that adds this record.
