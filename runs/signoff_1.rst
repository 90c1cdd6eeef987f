.. ==========================================================================
.. signoff_1.rst : first whole sign-off runs of the lane and the top
.. ==========================================================================

=============================================
First whole sign-off runs of both levels
=============================================

1 Run
=====

Both levels were built from a clean checkout of commit 354e401 with
``make final-lane views-lane final-vxu`` at the committed thread counts, and
the sign-off command ran on the lane and then on the top, each with
``--record``, in both modes at SS, TT and FF. The lane's build reproduced
the working tree's layout to the byte (final DEF sha256 2febafb6b72b). The
top's differs from the working tree's, which had been built with other
thread counts, and these runs are the reference.

2 Results
=========

The verdict lines of the two reports are listed below, in the order the
checks ended.

.. code-block:: text

   lane                                         top
   PASS  placement    4 of 4                     PASS  placement    4 of 4
   PASS  structure    6 of 6                     PASS  structure    7 of 7
   PASS  grid         7 of 7                     PASS  grid         7 of 7
   PASS  design       14 of 14                   PASS  design       14 of 14
   PASS  lvs          7 of 7                     PASS  crossings    4 of 4
   PASS  parasitics   3 of 3                     PASS  rtl          6 of 6
   PASS  electrical   13 of 13                   PASS  parasitics   3 of 3
   PASS  slack        36 of 36                   PASS  electrical   13 of 13
   PASS  corners      11 of 11                   PASS  slack        42 of 42
   PASS  exceptions   3 of 3                     PASS  corners      11 of 11
   PASS  constrained  19 of 19                   PASS  macros       11 of 11
   PASS  clocks       10 of 10                   PASS  bench        14 of 14
   PASS  sdc          20 of 20                   PASS  coverage     3 of 3
   PASS  routing      6 of 6                     PASS  gatesim      22 of 22
   PASS  equiv        6 of 6                     PASS  routing      6 of 6
   PASS  crossings    2 of 2                     PASS  equiv        6 of 6
   PASS  coverage     3 of 3                     PASS  power        3 of 3
   PASS  bench        14 of 14                   PASS  constrained  19 of 19
   PASS  macros       7 of 7                     PASS  clocks       13 of 13
   PASS  gatesim      22 of 22                   PASS  exceptions   3 of 3
   PASS  rtl          7 of 7                     PASS  sdc          20 of 20
   PASS  drc          3 of 3                     PASS  lvs          7 of 7
   PASS  power        3 of 3                     PASS  ir           2 of 2
   PASS  ir           2 of 2                     PASS  drc          3 of 3
   FAIL  mutants      1 of 2                     FAIL  mutants      1 of 2
   FAIL  record       0 of 1                     OPEN  levels       0 of 1
                                                 PASS  goals        1 of 1
                                                 FAIL  record       0 of 1
   SIGNOFF FAIL lane: 26 passed;                 SIGNOFF FAIL vxu: 27 passed;
     failed: mutants, record                       failed: mutants, record;
                                                   open: levels

The record check failed only on the pending rows for ``record``, which
these runs filled (``runs/signoff.csv``), and the top's ``levels`` is open
because the lane's report says FAIL. The mutant lines read as follows.

.. code-block:: text

   lane: fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   top:  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The main figures of the two runs are listed below.

=================================  ====================  ====================
figure                             lane                  top
=================================  ====================  ====================
setup slack, func, SS              +62.3 ps              +88.9 ps
hold slack, func, SS               +15.4 ps              +28.4 ps
hold slack, FF (func and shift)    +6.9 ps               +8.6 ps
clock skew                         16.4 ps               21.3 ps
clock-pin slew at TT               30.9 ps               49.6 ps
port skew                          7.5 ps                13.4 ps
power, workload                    28.56 mW              141.99 mW
static IR drop                     0.78 %                1.30 %
router and DRC violations          0 and 0               0 and 0
placed cells                       30,514                15,144
die                                91.098 x 109.890 um   390.960 x 156.060 um
lines and branches covered         100 % and 100 %       100 % and 100 %
mutants, all and control           76.7 % and 70 %       76.7 % and 75 %
cells at all levels                24,748                109,384
=================================  ====================  ====================

3 What follows
==============

The bench gets better tests for the surviving mutants, which sit mostly in
the issue queues' higher entries that the runs seldom fill. The top's own
clock sinks lie up to 22.2 ps after the lanes' mean arrival at SS against
the specification's 20 ps, which the sign-off command does not judge and
the project's clock check does. Flat timing and the project's other checks
ran on these layouts in the run recorded as "Flat timing and own checks".
