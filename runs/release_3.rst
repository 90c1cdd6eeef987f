.. ==========================================================================
.. release_3.rst : release 1.2, both speed grades from one clean checkout
.. ==========================================================================

================
Release 1.2
================

1 Run
=====

The release candidate is commit 9facd9f. It adds the 1 GHz speed grade
beside the 900 MHz release (records "1 GHz grade: first placement" and "1
GHz grade: sign-off"): ``GRADE=1ghz`` builds the same frozen RTL at
1,000 ps into ``build/1ghz/`` with the same scripts and signs it off with
``signoff/lane-1ghz.toml`` and ``signoff/vxu-1ghz.toml``. The release's
design is that of release 1.1.

From one clean checkout of the candidate (``/work/rel6``, with ``build/``
a link to an empty folder), the runs below were made in this order, each
with ``THREADS=4``:

1. ``make signoff``: both levels of the 900 MHz release from the RTL to
   GDS, the sign-off command on the lane and then the top, and the own
   checks (run clean_5, 42 minutes).
2. ``make handoff handoff-check handoff-check-demo`` (under a minute).
3. ``make GRADE=1ghz signoff`` (run clean_5_1ghz, 39 minutes).
4. ``make GRADE=1ghz views-vxu handoff handoff-check handoff-check-demo``.
5. ``signoff run --release`` on ``lane``, ``vxu``, ``lane-1ghz`` and
   ``vxu-1ghz``, each into an output folder of its own (runs release_4).

The commits after 9facd9f change records, documents, comments in
``flow/grades.mk``, the lane port budget table of the 1 GHz grade (taken
from this clean build) and the IR estimate target and its script, which no
step of ``make signoff`` or ``make handoff`` runs.

2 The release rebuilt
=====================

Both final DEFs of the 900 MHz grade are byte-identical to those of release
1.1 (clean checkout of 9e64719), and so are the netlists, abstracts and
timing views of its hand-off. Its GDS files differ from release 1.1's only
in the dates stamped into their library and cell records, its parasitic
files only in their date lines, its two functional constraint files by the
grade block that chooses the period (which gives 1,111 ps, as before), and
its manifest by the new note on the grade. Every figure of its sign-off
runs equals release 1.1's.

3 Verdicts
==========

The verdict lines of the runs read as follows.

.. code-block:: text

   clean_5, lane:            SIGNOFF PASS lane: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   clean_5, top:             SIGNOFF OPEN vxu (not signed off): 29 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, faults
   clean_5_1ghz, lane:       SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   clean_5_1ghz, top:        SIGNOFF OPEN vxu-1ghz (not signed off): 29 passed; open: goals;
                               not applicable: frozen, antenna, rebuilt, faults
   release, lane:            SIGNOFF PASS lane: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   release, top:             SIGNOFF FAIL vxu (not signed off): 29 passed; failed: goals;
                               not applicable: frozen, antenna, rebuilt, faults
   release, lane-1ghz:       SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   release, vxu-1ghz:        SIGNOFF FAIL vxu-1ghz (not signed off): 29 passed; failed: goals;
                               not applicable: frozen, antenna, rebuilt, faults

   open goal of both tops:   fail die_area_um2: 61013 (at most 52300) [open: 61,013 um2
                               against 52,300; ...]

Every run's record check passed: the figures of the 900 MHz runs equal
release 1.1's, and those of the 1 GHz runs equal the record of
grade_signoff_3_lane and grade_signoff_2_vxu in ``runs/signoff.csv``. A release run fails an open
item, so both tops fail their release runs on the die area goal alone.

The open goal of both tops is the die area, 61,013 um2 against 52,300,
listed in ``signoff/pending`` for ``vxu`` and for ``vxu-1ghz``. In both
grades the lane is signed off and the unit is not.

The own checks of both grades passed but the listed floorplan target of the
top (utilization 19.7% in the release, 19.9% in the grade):

.. code-block:: text

   check-floorplan-vxu  failed, listed in signoff/pending as top-utilization
   flat-timing  passed
   check-ir  passed
   check-mask-netlist  passed

The hand-off of each grade held 33 views and read back in every step, and
its damaged copy failed, as it must, in exactly the expected steps:

.. code-block:: text

   hand-off read-back of build/handoff passed
   hand-off read-back of build/1ghz/handoff passed
   hand-off read-back of build/1ghz/checks/handoff-demo/views failed in: manifest
     floorplan gds sdc-lane_func liberty-vxu_lane corners lef-vxu

4 Release 1.1 against both grades of 1.2
========================================

===================================  ===============  ===============  ===============
figure                               1.1              1.2, 900 MHz     1.2, 1 GHz
===================================  ===============  ===============  ===============
period of ``clk``                    1.111 ns         1.111 ns         1.000 ns
verdict, lane                        SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
verdict, top (release run)           FAIL, goals      FAIL, goals      FAIL, goals
setup slack at SS, lane              +61.2 ps         +61.2 ps         +52.2 ps
hold slack at FF, lane               +5.5 ps          +5.5 ps          +6.1 ps
setup slack at SS, top               +79.1 ps         +79.1 ps         +12.4 ps
hold slack at FF, top                +8.3 ps          +8.3 ps          +10.2 ps
flat setup at SS, func               +60.0 ps         +60.0 ps         +12.3 ps
flat hold at SS and FF               +18.6, +5.5 ps   +18.6, +5.5 ps   +15.1, +6.1 ps
lane port budgets, negative entries  0 of 272         0 of 272         0 of 272
top registers from the lanes' mean   -9.1 to +13.0    -9.1 to +13.0    -10.1 to +13.1
trunk to the lane clock pins         143.9 to 149.1   143.9 to 149.1   153.3 to 166.7
latest sink from the clock port      361.8 ps         361.8 ps         380.6 ps
skew across the hierarchy            26.8 ps          26.8 ps          45.0 ps
static IR drop, lane and top         0.78%, 1.49%     0.78%, 1.49%     0.84%, 1.53%
power, lane and unit                 28.5, 142.6 mW   28.5, 142.6 mW   31.3, 156.2 mW
cell area, lane and top (um2)        5,037.8, 2,591   5,037.8, 2,591   5,086.5, 2,513
SLVT share                           0%               0%               0%
hand-off views                       33               33               33
===================================  ===============  ===============  ===============

5 Not done
==========

The die area goal and the top's utilization stay open in both grades, for
the cause in record "Turned dispatch buffer macro: pin escape trial". The
register file macros have typical views only, so their paths, the power
and the IR figures are estimates; the 1 GHz grade's rest on the macros'
locked power at 900 MHz. The unit's views cover the functional mode only.
