.. ==========================================================================
.. grade_signoff_1.rst : sign-off of the 1 GHz grade
.. ==========================================================================

=======================
1 GHz grade: sign-off
=======================

1 Runs
======

Both levels of the 1 GHz grade (record "1 GHz grade: first placement") were
run through the whole sign-off on the working tree's build, and the top
once more after one change. The runs are listed below in order.

=====================  ====================================================  ======================================
run                    what                                                  verdict
=====================  ====================================================  ======================================
grade_signoff_1_lane   ``signoff run signoff/lane-1ghz.toml`` (commit        SIGNOFF FAIL on power, ir and record
                       841c202's scripts)
grade_signoff_2_lane   the same with ``--record``, after each configuration  SIGNOFF PASS (28 checks)
                       named its own workload (commit 6fc1704)
grade_signoff_1_vxu    ``signoff run signoff/vxu-1ghz.toml --record``        SIGNOFF FAIL on goals
grade_vxu_2            the top rebuilt from its tree with 13 ps of hold in   setup +11.7 ps, hold +11.7 ps at FF
                       hand (commit f48748e), the flow's own figures
grade_vxu_2_slack      ``--only slack,clocks,electrical`` on that top        SIGNOFF PARTIAL, 3 passed
grade_signoff_3_lane   ``signoff/lane-1ghz.toml --record`` again             SIGNOFF PASS (28 checks)
grade_signoff_2_vxu    ``signoff/vxu-1ghz.toml --record`` on that top        SIGNOFF OPEN on the listed die area
=====================  ====================================================  ======================================

grade_signoff_1_lane failed where the grade's power and IR checks looked
for a workload run named ``test=workload``: the grade's bench runs carry
``+period_ns=1.0`` and are named ``test=workload,period_ns=1.0``. Its
record check failed because ``runs/signoff.csv`` had no row for
``lane-1ghz`` yet. Every other check passed, with the figures of
grade_signoff_2_lane.

grade_signoff_1_vxu failed on the die area goal alone, which
``signoff/pending`` listed for ``vxu`` but not for ``vxu-1ghz``: a row of
a configuration's file name does not cover another file. The row
``vxu-1ghz:goals:die_area_um2`` was added.

The output of grade_signoff_2_lane was lost when a run with ``--only
goals`` was started into the same folder (a run empties its folder), and
its rows in ``runs/signoff.csv`` were reverted by mistake, so the lane was
run and recorded again as grade_signoff_3_lane, on the same layout. Its
figures equal those of grade_signoff_2_lane.

2 Hold at FF in the top
=======================

grade_signoff_1_vxu read the top's hold at FF at +7.2 ps, under the
release's +8.3 ps, on the scan shift paths of the mask unit
(``u_mask_unit.g_tag[0].mask_q[4]`` to ``g_tag[3].arrived_q[0]``, +7.2 ps;
``g_tag[7].arrived_q[2]`` to ``g_tag[3].arrived_q[1]``, +7.3 ps). The flow
had repaired to 10 ps and read +8.9 ps at FF at its final stage. The grade's
top now keeps 13 ps of hold in hand in the repair after the tree
(``flow/vxu/backend.tcl``), and the release keeps 10 ps; the release's top
rebuilt with the same script has a final DEF byte-identical to release 1.1.
After the change the worst hold path at FF is ``u_mask_unit.in_bits_q[12]``
to ``g_tag[2].arrived_q[1]``, +10.2 ps, and setup at SS went from +13.1 to
+12.4 ps.

3 Figures
=========

The figures of the last runs (grade_signoff_3_lane, grade_signoff_2_vxu)
against those of release 1.1 (clean_4) are listed below. Power is the
sign-off's, on the workload run, with the bench clocked at the grade's
period; the top's counts each lane at its own run's power.

===================================  ====================  ====================
figure                               900 MHz (clean_4)     1 GHz
===================================  ====================  ====================
period of ``clk``                    1.111 ns              1.000 ns
lane verdict                         SIGNOFF PASS          SIGNOFF PASS
top verdict                          SIGNOFF OPEN          SIGNOFF OPEN
lane setup at SS, hold at FF         +61.2 ps, +5.5 ps     +52.2 ps, +6.1 ps
top setup at SS, hold at FF          +79.1 ps, +8.3 ps     +12.4 ps, +10.2 ps
lane cell area                       5,037.8 um2           5,086.5 um2
top cell area                        2,591.0 um2           2,512.8 um2
cells, whole unit                    109,949               111,559
SLVT share                           0%                    0%
lane power                           28.53 mW              31.30 mW
  clock, leakage, macros             1.57, 0.41, 18.77     1.74, 0.42, 20.38
unit power                           142.55 mW             156.24 mW
  clock, leakage, macros and lanes   1.74, 0.40, 134.13    2.04, 0.40, 146.77
IR drop, lane and top                0.776%, 1.485%        0.843%, 1.533%
lane clock latency and skew          361 ps, 19 ps         359 ps, 28 ps
top clock latency and skew           328 ps, 21 ps         337 ps, 22 ps
===================================  ====================  ====================

The worst setup path of the lane at SS is the multiplier's second stage,
``u_pipe.u_mul.product_q[10][11]`` to ``result_q[59]``, +52.2 ps; its
worst hold at FF is a scan shift path of the load buffer,
``g_entry[7].data_q[33]`` to ``g_entry[3].data_q[33]``, +6.1 ps. The top's
worst setup path is the stall counter of the AXI4-Lite block,
``u_dispatch_buffer.stall_q`` (clk, at the strip's west end) into
``u_axi.stall_count_q[30]`` (axi_clk), one ``clk`` cycle: 68 ps of
clock-to-output, 212 ps through seven buffers across the strip and 616 ps
through the counter's 32-bit increment, +12.4 ps.

4 Flat timing and the lane port budgets
=======================================

``make GRADE=1ghz own-checks`` in the clean build of release 1.2 (run
clean_5_1ghz, the same layouts as grade_signoff_3_lane and
grade_signoff_2_vxu; the flat timing check took both sign-off runs'
netlists and parasitics): setup at SS +12.3 ps in the functional mode,
hold +15.1 ps at SS and +6.1 ps at FF in both modes (a scan shift path in
the select of each lane), the release's +5.5 ps at FF kept. All 31,600
clock pins are timed in both modes, no endpoint is unconstrained, four
AXI4-Lite byte-offset inputs are unread. The per-instance lane port budget
table at 1,000 ps, four instances, both modes, setup and hold, has 272
entries and none is negative; the worst is the hold of ``crd_load`` in
``u_lane0``, +18.3 ps (``runs/1ghz/lane_port_budgets.rst``). The budgets
were not changed.

The table first committed (commit 9facd9f) was written on the working
tree after the lane's final stage had been run again, which left the
lane's DEF newer than its sign-off run, so the check took the lane's
wires from the flow's extraction (setup +12.3 ps, hold +6.2 ps at FF,
worst entry +19.2 ps). The clean build's table replaces it.

The clock check of the clean build at SS: trunk to the lane pins 153.3 to
166.7 ps (limit 250), each lane's latest sink 213.0 to 213.9 ps from its
pin (limit 320) and its skew 30.7 ps (limit 80), the top's own sinks
-10.1 to +13.1 ps from the lanes' mean of 358.1 ps (limit 20), latest sink
380.6 ps (limit 590), skew across the hierarchy 45.0 ps (limit 100); the
lane alone, from its pin, 224.4 ps latest and 30.7 ps of skew. The other
own checks (scan shift, four-state, SLVT share, IR split, mask path on the
netlists with the bench at 1,000 ps) pass, and the top's utilization
(19.9%) is the listed miss.

5 IR drop with the macros at 1 GHz
==================================

The locked macro power, 1.4 mW for each lane macro and 1.8 mW for each
dispatch buffer macro, is the estimate at 900 MHz, and the grade's power
and IR figures above rest on it. ``make GRADE=1ghz ir-estimate`` solved
the drop with the flow's own solver (``flow/common/ir_estimate.tcl``), from
the instance powers of grade_signoff_3_lane and grade_signoff_2_vxu, once
as they stand and once with the locked part scaled by 1,000/900 (0.156 mW
more for each lane macro, 0.200 mW for each dispatch buffer macro and
0.467 mW for each lane at the top).

=====  ====  =================  =================  ======
level  net   as it stands       macros at 1 GHz    rise
=====  ====  =================  =================  ======
lane   VDD   10.873 mV, 1.553%  11.186 mV, 1.598%  2.9%
lane   VSS   17.411 mV, 2.487%  17.912 mV, 2.559%  2.9%
top    VDD   12.589 mV, 1.798%  12.598 mV, 1.800%  0.1%
top    VSS    6.433 mV, 0.919%   6.667 mV, 0.952%  3.6%
=====  ====  =================  =================  ======

The flow's solver reads the lane's drop about three times sign-off's, at
the register file macros (its worst nodes are the macros' supply pins);
the cause was not found, and its absolute figures in the lane are not
used. Taken as relative rises on sign-off's figures, the drop with the
macros at 1 GHz is about 0.87% in the lane (0.843% x 1.029) and about
1.54% in the top (1.533%, whose worst net rises by 0.1% to 3.6%), within
the 1.0% and 2.0% limits. These are estimates: the macros' power itself is
an estimate, and sign-off was not run with it.

6 Weaknesses
============

- The top's setup slack at 1 GHz is +12.4 ps, against +79.1 ps in the
  release; the stall counter path sets it, and the counter's other high
  bits follow at +14.5 and +15.8 ps.
- The trunk to ``u_lane2/clk`` is 166.7 ps at SS, 1.7 ps over the 165 ps of
  source latency that the lane constraints assume. The lane's own sign-off
  therefore places its registers 1.7 ps early in that instance; flat
  timing, which times the real trunk, passes.
- Every path through a register file macro rests on its typical-only view.
