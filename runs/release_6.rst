.. ==========================================================================
.. release_6.rst : release 2.0, both speed grades from one clean checkout
.. ==========================================================================

================
Release 2.0
================

1 Run
=====

Release 2.0 is commit 4f8ef50. It holds the RTL power measures of record
"Power at the RTL" (Shendi-VXU specification, section 18), with the RTL
frozen at commit cde6212, the scan chains stitched by clock net, the
lane's hold margin of 16 ps and the top's ECO stage keeping the lane
trunks 10 ps inside the lane set's latency by its own estimate. The
floorplan, outline, macros and their placement, pins, power grid, scan
ports, locked limits and the lane constraint set with its budgets are
release 1.3's.

A first release build, of commit 56353e5 (run rtl_release_0), gave the
same lane, byte for byte, but its top's clock check read three lane trunks
at 166.4 to 170.1 ps, where the ECO stage had kept them within 165 ps by
its own estimate. Commit 4f8ef50 adds the ECO stage's trunk margin.

From one clean checkout of 4f8ef50 (``/work/rel21``, with ``build/`` a link
to an empty folder), the runs below were made in this order, one at a
time:

1. ``make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff``: both levels
   from synthesis to GDS, the sign-off command on the lane and then the
   top, recording their figures in ``runs/signoff.csv``, and the own
   checks (run clean_9, 34 minutes).
2. ``make handoff``, ``make handoff-check``, ``make handoff-check-demo``
   and ``make check-clock-trunk-demo`` (49 seconds together).
3. ``make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff`` (run
   clean_9_1ghz, 31 minutes).
4. The runs of step 2 with ``GRADE=1ghz``.
5. ``signoff run --release`` on ``lane``, ``vxu``, ``lane-1ghz`` and
   ``vxu-1ghz``, each into a folder of its own under ``build/release/``
   (runs release_7).

The flow's power of each stage and the pictures were made from the same
build after step 1 and step 3 (``make power-lane``, ``make power-vxu``,
``make power-breakdown-lane`` and ``make power-breakdown-vxu``). The
continuous integration script passed on a fresh clone of 56353e5, whose
design is 4f8ef50's but for the ECO stage (1,143 s).

The commits after 4f8ef50 change records, documents, ``runs/signoff.csv``,
the lane port budget tables and the pictures, which this clean build
wrote, ``signoff/pending``, which gained the row ``top-register-window``,
and the own checks' list of listed misses (``checks/checks.mk``), which
gained that row. The hand-off manifests say "working tree modified" for
that reason: the build had rewritten the record files when the views were
gathered.

2 Verdicts
==========

The verdict lines of the runs read as follows.

.. code-block:: text

   clean_9, lane:            SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna,
                               rebuilt, levels, faults, record
   clean_9, top:             SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, faults, record
   clean_9_1ghz, lane:       SIGNOFF PASS lane-1ghz: 28 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults, record
   clean_9_1ghz, top:        SIGNOFF OPEN vxu-1ghz (not signed off): 28 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, faults, record
   release_7, lane:          SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna,
                               rebuilt, levels, faults
   release_7, top:           SIGNOFF FAIL vxu (not signed off): 29 passed; failed: goals;
                               not applicable: frozen, antenna, rebuilt, faults
   release_7, lane-1ghz:     SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   release_7, vxu-1ghz:      SIGNOFF FAIL vxu-1ghz (not signed off): 29 passed; failed:
                               goals; not applicable: frozen, antenna, rebuilt, faults

   open goal:                fail die_area_um2: 61013 (at most 52300)        (both tops)

The runs of make signoff recorded their figures (``--record``), so their
record check is not applicable; each release run compared its figures with
that record, and its record check passed (16 of 16 items in each lane
run, 17 of 17 in each top run); the top's check of levels passed on the
lane's release verdict. A release run fails an open item. The only open item of the
sign-off command is the die area goal of both tops, listed in
``signoff/pending``. Both lanes are signed off in both grades.

The own checks of both grades passed but the listed floorplan target of the
top (utilization 20.0% in both grades) and, at 900 MHz, the clock check of
the top:

.. code-block:: text

   check-floorplan-lane  passed
   check-floorplan-vxu  failed, listed in signoff/pending as top-utilization
   check-scan-lane  passed
   check-scan-vxu  passed
   check-xprop-rtl  passed
   check-xprop-netlist  passed
   check-slvt  passed
   check-clock-lane  passed
   check-clock-vxu  FAILED                  (900 MHz; passed at 1 GHz)
   flat-timing  passed
   check-ir  passed
   check-mask-netlist  passed

   CLOCK FAIL: own sinks, spread from mean 20.0 ps over 20.0 ps   (900 MHz)

The 900 MHz clock check reads the top's registers at -4.9 to +20.0 ps from
the lanes' mean arrival, on its limit. The ECO stage, keeping the trunks
10 ps inside 165 ps by its own estimate, read -3.1 to +17.5 ps and had no
leaf flavour left that would move the lanes later. The miss is listed in
``signoff/pending`` as ``top-register-window``, and from the commit that
lists it the own checks report it as listed.

``make check-clock-trunk-demo`` failed, as it must, in both grades:

.. code-block:: text

   CLOCK FAIL: u_lane0 trunk, lane set's latency 163.2 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 160.7 ps over 145.0 ps; u_lane2 trunk, lane set's latency 158.7 ps
     over 145.0 ps; u_lane3 trunk, lane set's latency 155.7 ps over 145.0 ps; ...
   the clock check failed the lane trunks over 145 ps, as it must
   (GRADE=1ghz)
   CLOCK FAIL: u_lane0 trunk, lane set's latency 155.8 ps over 145.0 ps; u_lane1 trunk,
     lane set's latency 153.4 ps over 145.0 ps; u_lane2 trunk, lane set's latency 157.5 ps
     over 145.0 ps; u_lane3 trunk, lane set's latency 151.6 ps over 145.0 ps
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

3 Release 1.3 against both grades of 2.0
========================================

Release 1.3 is the clean build of 1a9dd01 (runs clean_8 and clean_8_1ghz);
release 2.0 is this build (clean_9 and clean_9_1ghz).

===================================  ===============  ===============  ===============  ===============
figure                               1.3, 900 MHz     2.0, 900 MHz     1.3, 1 GHz       2.0, 1 GHz
===================================  ===============  ===============  ===============  ===============
verdict, lane                        SIGNOFF OPEN     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
verdict, top (make signoff)          OPEN, goals      OPEN, die area   OPEN, die area   OPEN, die area
power, lane                          28.160 mW        25.564 mW        30.958 mW        28.084 mW
power, unit                          140.614 mW       129.252 mW       154.562 mW       141.640 mW
non-macro power, lane                9.388 mW         6.809 mW         10.581 mW        7.702 mW
non-macro power, top                 7.983 mW         7.004 mW         9.146 mW         7.721 mW
power goals, lane and unit           27.55, 137.8     27.55, 137.8     none             30.20, 150.9
setup slack at SS, lane              +47.8 ps         +56.3 ps         +42.6 ps         +36.6 ps
hold slack at FF, lane               +12.2 ps         +16.1 ps         +7.3 ps          +15.7 ps
setup slack at SS, top               +69.8 ps         +67.3 ps         +5.9 ps          +28.5 ps
hold slack at FF, top                +10.4 ps         +10.3 ps         +12.0 ps         +11.6 ps
flat setup at SS, func               +46.4 ps         +55.4 ps         +5.9 ps          +26.6 ps
flat hold at SS and FF               +31.6, +9.2 ps   +30.5, +10.3 ps  +30.8, +9.5 ps   +31.8, +11.6 ps
lane port budgets, worst entry       +14.0 ps         +17.4 ps         +11.8 ps         +15.7 ps
lane clock, latest and skew          224.2, 20.0 ps   238.4, 21.7 ps   224.5, 29.5 ps   231.0, 18.6 ps
trunk to the lane clock pins         155.6 to 160.5   155.7 to 163.2   155.8 to 160.2   151.6 to 157.5
top registers from the lanes' mean   -12.9 to +16.9   -4.9 to +20.0    -14.2 to +13.1   -9.4 to +10.9
latest sink from the clock port      375.7 ps         391.3 ps         373.7 ps         377.1 ps
skew across the hierarchy            29.8 ps          34.8 ps          34.6 ps          28.9 ps
static IR drop, lane and top         0.78%, 1.49%     0.77%, 1.06%     0.84%, 1.53%     0.84%, 1.15%
cell area, lane and top (um2)        4,981.0, 2,433   4,890.5, 2,454   5,050.5, 2,492   4,978.5, 2,487
synthesized cells, lane and top      24,896, 10,386   24,622, 10,831   25,143, 10,847   25,209, 11,005
SLVT share                           0%               0%               0%               0%
hand-off views                       33               33               33               33
===================================  ===============  ===============  ===============  ===============

Every power goal of both grades is met, and the top's own power is under
the 7.58 and 8.52 mW that it is held to. Every margin that the release
keeps holds in both grades, setup at SS of at least +15 ps at 900 MHz and
non-negative at 1 GHz and hold at FF at least release 1.2's, at each level
and in flat timing; so do the lane's insertion and skew, the trunks, the
insertion and skew across the hierarchy, the SLVT share, the IR drop and
the electrical checks. The top registers' window is met at 1 GHz and read
on its limit at 900 MHz, where the clock check fails it.

4 Not done
==========

The top registers' window at 900 MHz is a listed miss (above). The die
area goal and the top's utilization stay open in both grades, for the
cause in record "Turned dispatch buffer macro: pin escape trial". The
register file macros have typical views only, so their paths, the power
and the IR figures are estimates; the 1 GHz grade's rest on the macros'
locked power at 900 MHz. The flow's power of each stage was compared at
900 MHz only; the 1 GHz grade is compared at sign-off. No tag was made;
the release is commit 4f8ef50, recorded in the commit that adds this
record.
