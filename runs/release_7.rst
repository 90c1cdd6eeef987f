.. ==========================================================================
.. release_7.rst : release 2.1, both speed grades from one clean checkout
.. ==========================================================================

================
Release 2.1
================

1 Run
=====

Release 2.1 is commit cab97e9. Its design, scripts and layouts are release
2.0's (commit 7665bcf, record "Release 2.0"); its constraints state the
register file macros' 10% derate once, in ``constraints/macro_derate.sdc``,
which every constraint file sources, so that flat sessions derate the
lanes' macros too (record "Flat timing: the lane macros' 10% derate"), and
its hand-off adds that file to ``sdc/``.

From one clean checkout of cab97e9, beside the locked limits, with
``build/`` a link to an empty folder, the runs below were made in this
order, one at a time:

1. ``make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff`` (run clean_12,
   32 minutes), then ``make handoff``, ``make handoff-check``, ``make
   handoff-check-demo``, ``make check-clock-trunk-demo``, ``make flat-path``,
   ``make power-lane`` and ``make power-vxu``.
2. The same with ``GRADE=1ghz`` (run clean_12_1ghz, 34 minutes).
3. ``signoff run --release -j 14`` on ``lane``, ``vxu``, ``lane-1ghz`` and
   ``vxu-1ghz``, each into a folder of its own under ``build/release/``
   (runs release_10, 12 to 14 minutes each).
4. The final pictures of both grades from the final DEFs.

2 Result
========

The sign-off runs of both grades left ``runs/signoff.csv`` and both lane
port budget tables unchanged, so every recorded figure is release 2.0's,
and the four final pictures came out byte-identical to those in
``doc/images``. The lock check compared the limits and passed in every
run. The own checks of both grades passed but the listed floorplan check
of the top; flat timing read +55.4 ps setup at SS and +10.3 ps hold at FF
(900 MHz) and +26.6 and +11.6 ps (1 GHz) in both modes, with every
register file macro derated 10%. The hand-off of each grade holds 34 views
and reads back; its damaged copy failed in the expected seven steps, and
the clock trunk demonstration failed as it must. The verdict lines, as
logged:

.. code-block:: text

   clean_12, lane:         SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna,
                             rebuilt, levels, faults, record
   clean_12, top:          SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals;
                             not applicable: frozen, antenna, rebuilt, faults, record
   clean_12_1ghz, lane:    SIGNOFF PASS lane-1ghz: 28 passed; not applicable: frozen,
                             antenna, rebuilt, levels, faults, record
   clean_12_1ghz, top:     SIGNOFF OPEN vxu-1ghz (not signed off): 28 passed; open: goals;
                             not applicable: frozen, antenna, rebuilt, faults, record
   release_10, lane:       SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna,
                             rebuilt, levels, faults
   release_10, top:        SIGNOFF FAIL vxu (not signed off): 29 passed; failed: goals;
                             not applicable: frozen, antenna, rebuilt, faults
   release_10, lane-1ghz:  SIGNOFF PASS lane-1ghz: 29 passed; not applicable: frozen,
                             antenna, rebuilt, levels, faults
   release_10, vxu-1ghz:   SIGNOFF FAIL vxu-1ghz (not signed off): 29 passed; failed:
                             goals; not applicable: frozen, antenna, rebuilt, faults

   open goal:  fail die_area_um2: 61013 (at most 52300)             (both tops)
   hand-off read-back of build/handoff passed
   hand-off read-back of build/checks/handoff-demo/views failed in: manifest floorplan
     gds sdc-lane_func liberty-vxu_lane corners lef-vxu
   hand-off read-back of build/1ghz/handoff passed
   hand-off read-back of build/1ghz/checks/handoff-demo/views failed in: manifest
     floorplan gds sdc-lane_func liberty-vxu_lane corners lef-vxu

The record check of each release run passed (16 of 16 items in each lane
run, 17 of 17 in each top run).

3 Not done
==========

The die area goal and the top's utilization stay open in both grades, for
the cause in record "Turned dispatch buffer macro: pin escape trial"; the
unit is not signed off in either grade. The register file macros have
typical views only, so their paths, the power and the IR figures are
estimates. No tag was made; the release is commit cab97e9, recorded in the
commit that adds this record.
