.. ==========================================================================
.. power_rtl.rst : RTL power measures of release 2.0 and their builds
.. ==========================================================================

====================
Power at the RTL
====================

1 Cause
=======

Release 1.3 missed both power goals at fixed RTL (record "Power recovery",
section 5): 28.16 mW a lane against 27.55 mW and 140.61 mW for the unit
against 137.8 mW at 900 MHz, with 9.388 mW of the lane's own power and
7.983 mW of the top's. Record "Power breakdown" placed most of the rest in
the RTL: the clock pins of the flops that run every cycle, the data pins
of the gated queue and load buffer entries, and the multiplier, which
follows the pipe's operands on every operation. Release 2.0 changes the
RTL at those causes. The measures, the lines of the breakdown that they
answer and their expected savings are in the Shendi-VXU specification,
section 18, and the review of the plan in the design review, section 4.

2 Runs
======

Every build below is in ``runs/runs.csv``. The before figures come from a
build of release 1.3's design in this session (runs base_13_lane and
base_13_vxu, commit e680e57, whose design files are 1a9dd01's), whose
sign-off figures equal those of run clean_8. The after figures come from
the release build of release 2.0 (runs clean_9 and clean_9_1ghz, record
"Release 2.0"). The flow's own power of each stage (``make power-lane``,
``make power-vxu``) applies the activity that the sign-off run of the same
netlist recorded on the workload, by pin name, at the typical corner; a
cell that a later stage adds takes the activity that the timer propagates.
The breakdown tables of section 6 are written by ``make
power-breakdown-lane`` and ``make power-breakdown-vxu`` from the final
stage.

Release 2.0 was then built again from commit 7665bcf (runs clean_10 and
clean_10_1ghz, record "Top register window"), whose only change to the
layout is three clock buffers of the top's own tree at 900 MHz, turned
from LVT to SLVT. The lanes of both grades and the 1 GHz top are byte for
byte those of clean_9 and clean_9_1ghz; the 900 MHz unit reads 129.255 mW
against 129.252 mW, the top's own 7.007 mW against 7.004 mW. The tables
of this record stay those of clean_9.

3 Builds
========

3.1 Lane
--------

The first build of RTL 2.0 (rtl_lane_1) drew 25.431 mW in a sign-off power
run of its final netlist, against 28.16 mW, but its tree came out about 30
ps deeper than release 1.3's (insertion 229.9 to 260.9 ps at SS), and the
routed lane read its input paths at +1.4 ps of hold at FF (uop_masked),
4 to 10 ps under their reading on global routes. The unbuffered input
paths leave the flow no cell to swap (rtl_lane_2), so the lane now keeps
16 ps of hold margin in its repairs, where it kept 6 ps (rtl_lane_3, +10.7
ps at FF). The scan chains then took the flops of one clock net after
another (section 3.2), which cut the lane's hold repair from 3,267 to
1,799 cells (rtl_lane_4). With the store data output behind a gate, the
top lost its setup on ``std_data`` (section 3.2), so that gate was dropped
(rtl_lane_5, the lane of the release). A tighter skew bound in the lane's
tree (rtl_lane_6) gave the top a worse spread and was not kept.

3.2 Top
-------

Each build of the top with gates on the port blocks' store FIFO and
load-write registers failed on its clock tree:

- With one gate for each port block's 256 FIFO flops (rtl_vxu_1), the deep
  subtree behind the gate set the top's insertion 52 ps later than release
  1.3's, and the tree moved the lane pins to 184 to 188 ps to line the
  lanes up with it. The hold repair then ran the packed port block regions
  out of sites.
- With gates of at most 64 flops (rtl_vxu_2), the trunks came back to 156
  to 161 ps, but 1,832 endpoints needed hold repair after the tree, more
  than a thousand of them scan inputs where a chain crossed from one gate's
  flops to another's. The scan stitch now takes the flops of one clock net
  after another within each half band (``flow/common/scan_stitch.tcl``),
  and the release's top has 691 hold endpoints after the tree, against 757
  in release 1.3.
- With that stitch, the lane pin offset of the tree (``partition_clock_offset``)
  was tried at 10, 13, 14, 15 and 20 ps (rtl_vxu_3 to rtl_vxu_8). The
  trunks did not follow the offset smoothly: 145 to 151, 174 to 181, 147 to
  153, 155 to 165.2 and 164 to 171 ps. Only 14 ps met both the trunk limit
  and the window (-15.0 to +14.5 ps), and the same offset put the trunks at
  155 to 177 ps once the AXI4-Lite counters changed (rtl_vxu_10). In the 1
  GHz grade no build with these gates met either limit (rtl_1ghz_vxu_1 to
  rtl_1ghz_vxu_3).

The gated flops of the port blocks spread across each lane's width, so
each gate's subtree needs three or four levels of buffers, and the tree
lines the whole top up with the deepest of them. Release 2.0 therefore
keeps no gate in the port blocks. The load-write registers load zeros
between beats instead (the slice ANDed with the beat taken), which keeps
the lanes' inputs still as the gate did but leaves their clock pins
running, and the store FIFO is release 1.3's. The top's gates are those of
the mask unit, which stands compact at the strip's centre. With that RTL,
release 1.3's offset of 10 ps met both limits in both grades (rtl_vxu_11:
trunks 153.2 to 164.1 ps, window -10.3 to +10.2 ps; rtl_1ghz_vxu_4: 145.6
to 160.4 ps and -11.4 to +9.3 ps).

In the 1 GHz grade the AXI4-Lite stall counter missed setup by 100 to 114
ps after repair (rtl_1ghz_vxu_1 and rtl_1ghz_vxu_2). Its event comes from
the dispatch buffer at the strip's west end, 365 um away, and synthesis
had put it at the head of a ripple of 20 gates through the counter's
increment. Each AXI4-Lite counter now forms its +1 and +2 sums from its own
value and lets the events pick one, the same sums in fewer gates after
the event (specification, section 18.2); the path then met setup
(rtl_1ghz_vxu_3).

4 Power by group
================

4.1 The flow's power of each stage, 900 MHz
---------------------------------------------

The flow's own power of each stage of both levels is listed below, in mW,
for release 1.3 (runs base_13_lane and base_13_vxu) and release 2.0 (run
clean_9). The placed stage has no clock tree yet, so its clock group holds
the clock ports' nets alone; the top's figures leave out the lanes, which
draw their own runs' power. The non-macro power is the total less the
macro group.

=====  =======  =======  =====  ==========  =============  ======  ======  =========
level  stage    release  clock  sequential  combinational  macro   total   non-macro
=====  =======  =======  =====  ==========  =============  ======  ======  =========
lane   placed   1.3      0.104  4.563       3.544          14.570  22.782  8.211
lane   placed   2.0      0.106  3.291       2.287          14.554  20.239  5.684
lane   tree     1.3      1.643  4.533       3.546          14.570  24.293  9.722
lane   tree     2.0      1.404  3.257       2.290          14.554  21.505  6.951
lane   routed   1.3      1.584  4.246       3.672          14.575  24.077  9.502
lane   routed   2.0      1.373  3.065       2.460          14.557  21.455  6.898
top    placed   1.3      0.099  4.404       1.262          14.593  20.358  5.764
top    placed   2.0      0.102  3.839       0.913          14.594  19.449  4.855
top    tree     1.3      1.810  4.363       1.263          14.593  22.028  7.435
top    tree     2.0      1.829  3.790       0.914          14.594  21.127  6.533
top    routed   1.3      1.805  4.210       2.156          14.591  22.763  8.171
top    routed   2.0      1.833  3.660       1.681          14.593  21.767  7.174
=====  =======  =======  =====  ==========  =============  ======  ======  =========

The lane's own power falls by 2.53 mW at placement, 2.77 mW after the tree
and 2.60 mW routed; the top's by 0.91, 0.90 and 1.00 mW. The lane's clock
group falls by 0.21 to 0.24 mW after the tree, since the gated flops' leaves
stop, although the tree has 529 buffers against 410. The top's clock group
rises by 0.02 to 0.03 mW with its 75 more buffers behind the gates.

4.2 Sign-off power
------------------

The sign-off power of each level on the workload, in mW, is listed below
for release 1.3 (runs clean_8 and clean_8_1ghz) and release 2.0 (runs
clean_9 and clean_9_1ghz). The top's figures count each lane at its own
run's power; the non-macro part is the power that the layout owns, and at
the top it is the top's own.

==============  =======  =======  =====  ==========  =============  =======  =======  =========
level, grade    release  total    clock  sequential  combinational  leakage  macro    non-macro
==============  =======  =======  =====  ==========  =============  =======  =======  =========
lane, 900 MHz   1.3      28.160   1.552  4.238       3.599          0.396    18.772   9.388
lane, 900 MHz   2.0      25.564   1.342  3.058       2.409          0.399    18.755   6.809
lane, 1 GHz     1.3      30.958   1.722  4.712       4.148          0.400    20.377   10.581
lane, 1 GHz     2.0      28.084   1.540  3.415       2.747          0.401    20.382   7.702
unit, 900 MHz   1.3      140.614  1.748  4.147       2.088          0.397    132.631  7.983
unit, 900 MHz   2.0      129.252  1.776  3.600       1.628          0.397    122.248  7.004
unit, 1 GHz     1.3      154.562  1.985  4.666       2.495          0.400    145.416  9.146
unit, 1 GHz     2.0      141.640  1.779  4.051       1.891          0.399    133.919  7.721
==============  =======  =======  =====  ==========  =============  =======  =======  =========

Every power goal is met. At 900 MHz the lane draws 25.564 mW against 27.55
mW and the unit 129.252 mW against 137.8 mW; at 1 GHz 28.084 mW against
30.20 mW and 141.640 mW against 150.9 mW. The lane's own power fell by
27.5% at 900 MHz and 27.2% at 1 GHz, the top's by 12.3% and 15.6%, to
7.004 mW against 7.58 mW and 7.721 mW against 8.52 mW. The measured lane
saving (2.58 mW) matches the plan's estimate of about 2.4 mW; the top's
(0.98 mW) exceeds the plan's 0.7 mW, which left out the lanes' pins.

5 Timing
========

The worst setup path at SS and the worst hold path at FF of each level,
as the sign-off runs report them, are listed below, release 1.3 against
release 2.0 (the paths of release 1.3's 1 GHz grade are given by their
slack alone, as its record gives them).

=================  ==============================================  ==============================================
level, check       release 1.3                                     release 2.0
=================  ==============================================  ==============================================
lane setup,        +47.8 ps, ``u_pipe.wd_q[3]`` to                 +56.3 ps, ``u_pipe.bypass_b_q`` to
900 MHz            ``u_pipe.cmp_bits[0]``                          ``u_pipe.wd_rf_q[60]``
lane hold,         +12.2 ps, scan input of                         +16.1 ps, scan input of ``u_pipe.wd_rf_q[6]``
900 MHz            ``u_select.g_entry[13].none_q``                 from ``u_pipe.wd_q[6]``
top setup,         +69.8 ps, ``st_ready`` to                       +67.3 ps, ``u_dispatch_buffer.stall_q`` to
900 MHz            ``u_port0.body_q[1][12]``                       ``u_axi.stall_count_q[30]``
top hold,          +10.4 ps, scan input of                         +10.3 ps, scan input of
900 MHz            ``u_port0.std_data_q[31]``                      ``u_port1.uop_word_q[4]``
lane setup, 1 GHz  +42.6 ps                                        +36.6 ps, ``u_select.g_entry[23].none_q`` to
                                                                   ``u_select.g_entry[10].ready2_q``
lane hold, 1 GHz   +7.3 ps                                         +15.7 ps, scan input of
                                                                   ``u_pipe.wd_delayed_q[16]``
top setup, 1 GHz   +5.9 ps, the AXI4-Lite stall counter            +28.5 ps, ``st_ready`` to
                                                                   ``u_port2.head_q[59]``
top hold, 1 GHz    +12.0 ps, scan input of                         +11.6 ps, scan input of
                   ``u_port1.ldw_data_q[55]``                      ``u_port1.uop_word_q[13]``
=================  ==============================================  ==============================================

Flat timing across the hierarchy reads setup at SS +55.4 ps at 900 MHz
(+46.4 in release 1.3) and +26.6 ps at 1 GHz (+5.9), and hold at FF +10.3
ps in both modes at 900 MHz (+9.2 and +10.4) and +11.6 ps at 1 GHz (+9.5
and +9.9). Every margin that the release keeps holds: setup at SS of at
least +15 ps at each level and in flat timing at 900 MHz and non-negative
at 1 GHz, and hold at FF at least release 1.2's (+5.5, +8.3 and +5.5 ps
at 900 MHz; +6.1, +10.2 and +6.1 ps at 1 GHz). The paths that P1 and P5
lengthen, the EX to M1 byte products and the queue entry fields, are not
among the worst of the lane in either grade; the lane's setup at 1 GHz
fell by 6 ps, on a path inside the select, whose placement moved with the
new RTL. The 1 GHz top's worst setup path is no longer the stall counter.

6 Breakdown of release 2.0
==========================

The tables of release 2.0 come from ``make power-breakdown-lane`` and
``make power-breakdown-vxu`` on the final stage of run clean_9, those of
release 1.3 from the same on run base_13, and ``flow/common/power_compare.py``
put them side by side; they are generated and copied here as written. The
unit of a cell without a hierarchical name is that of the registers that
it drives, so the cells around the queue entries' AND gates now count to
the scoreboard, which drives the same fields.

6.1 Groups
----------

The lane's groups of release 2.0, in mW, are listed below.

=============  ========  =========  =======  ======  ======
group          internal  switching  leakage  total   share
=============  ========  =========  =======  ======  ======
clock          0.446     0.925      0.002    1.373   6.4%
sequential     2.920     0.143      0.002    3.065   14.3%
combinational  0.789     1.662      0.008    2.460   11.5%
macro          14.123    0.047      0.387    14.557  67.9%
total          18.278    2.778      0.399    21.455  100.0%
=============  ========  =========  =======  ======  ======

Release 1.3's lane drew 4.089 mW of internal power in its flops, 2.920 mW
now; the top's flops 4.006 against 3.527 mW (section 4.1 gives the
totals).

6.2 Units and cell roles
------------------------

The lane's units, in mW, are listed below.

===================================================  ==========  ==========  ==========  ==========
unit                                                  1.3 cells      1.3 mW   2.0 cells      2.0 mW
===================================================  ==========  ==========  ==========  ==========
register file macros and their gates                        479      14.878         451      14.881
select and queues                                         15359       2.741       11732       2.367
pipe: operands, bypass, ALU, mask merge, write-back        7048       2.340        7319       2.035
clock tree                                                  410       1.561         529       1.348
scoreboard                                                 1081       0.267        3534       0.323
port registers                                              571       0.367         504       0.258
multiplier                                                 4029       1.610        3737       0.156
reorder                                                     294       0.066         330       0.071
load buffer                                                1079       0.246         885       0.015
unconnected                                                 190       0.000         184       0.000
decap fill                                                19664       0.000       20709       0.000
===================================================  ==========  ==========  ==========  ==========

The lane's cell roles, in mW, are listed below.

================================  ==========  ==========  ==========  ==========
role                               1.3 cells      1.3 mW   2.0 cells      2.0 mW
================================  ==========  ==========  ==========  ==========
macros and partitions                      3      14.575           3      14.557
flops                                   7056       4.246        7056       3.065
remaining logic                        17769       2.520       17587       1.529
clock tree buffers                       410       1.561         529       1.348
timing and design repair buffers        1984       1.072        2174       0.835
hold repair buffers                     3267       0.081        1799       0.096
clock gates                               51       0.023          57       0.025
decap fill                             19664       0.000       20709       0.000
================================  ==========  ==========  ==========  ==========

The top's units, in mW, are listed below.

===============================================  ==========  ==========  ==========  ==========
unit                                              1.3 cells      1.3 mW   2.0 cells      2.0 mW
===============================================  ==========  ==========  ==========  ==========
dispatch buffer macros                                  773      14.942         720      14.939
port blocks                                            8319       3.697        8851       3.138
clock tree                                              150       1.798         225       1.824
dispatch buffer                                        2465       1.122        2489       1.117
steering                                                589       0.231         561       0.234
AXI4-Lite registers                                    1275       0.192        1286       0.193
lane pins (the lanes' power is their own runs')         904       0.251         892       0.116
completion merge                                        437       0.085         459       0.089
mask unit                                              1294       0.393        1239       0.074
load path                                               154       0.023         149       0.023
top registers                                            24       0.019          24       0.009
reset                                                    16       0.008          20       0.008
store path                                               16       0.001          17       0.001
unconnected                                              47       0.000         134       0.000
decap fill                                            34920       0.000       34879       0.000
===============================================  ==========  ==========  ==========  ==========

The top's cell roles, in mW, are listed below.

================================  ==========  ==========  ==========  ==========
role                               1.3 cells      1.3 mW   2.0 cells      2.0 mW
================================  ==========  ==========  ==========  ==========
macros and partitions                      7      14.592           7      14.593
flops                                   3331       4.210        3331       3.660
clock tree buffers                       150       1.798         225       1.824
timing and design repair buffers        4340       1.269        4169       1.175
remaining logic                         7333       0.515        7756       0.272
hold repair buffers                     1298       0.372        1565       0.233
clock gates                                4       0.006          13       0.009
decap fill                             34920       0.000       34879       0.000
================================  ==========  ==========  ==========  ==========

The lane's multiplier fell from 1.610 to 0.156 mW and its load buffer
from 0.246 to 0.015 mW; the top's mask unit from 0.393 to 0.074 mW, its
port blocks from 3.697 to 3.138 mW and the cells of the lane pins from
0.251 to 0.116 mW, as the load data bus into the lanes keeps still.

6.3 Clock gating
----------------

In the lane, 4912 of 7056 flops (69.6%) sit behind one of 57 clock gates.
The gates and their enable duties on the workload are listed below.

===========================================  =====  =====  ======  ==============  ==========
gate                                         gates  flops  macros  enable duty     clock runs
===========================================  =====  =====  ======  ==============  ==========
u_load_buffer.g_entry[*].u_clock_gate.u_icg  8      560    0       0.000 to 0.000  0.0%
u_pipe.u_m1_gate.u_icg                       1      83     0       0.000           0.0%
u_pipe.u_m2_gate.u_icg                       1      83     0       0.000           0.0%
u_pipe.u_m3_gate.u_icg                       1      82     0       0.000           0.0%
u_pipe.u_mask_gate.u_icg                     1      112    0       0.004           0.4%
u_pipe.u_mul.u_product_gate.u_icg            1      288    0       0.000           0.0%
u_pipe.u_mul.u_result_gate.u_icg             1      64     0       0.000           0.0%
u_pipe.u_rf_a.u_clock_gate.u_icg             1      0      1       0.976           97.6%
u_pipe.u_rf_b.u_clock_gate.u_icg             1      0      1       0.972           97.2%
u_pipe.u_rf_c.u_clock_gate.u_icg             1      0      1       0.971           97.1%
u_select.g_entry[*].u_clock_gate.u_icg       40     3640   0       0.000 to 0.486  2.4%
===========================================  =====  =====  ======  ==============  ==========

In the top, 482 of 3331 flops (14.5%) sit behind one of 13 clock gates.
The gates and their enable duties on the workload are listed below.

===============================================  =====  =====  ======  ==============  ==========
gate                                             gates  flops  macros  enable duty     clock runs
===============================================  =====  =====  ======  ==============  ==========
u_axi_clock_gate.u_icg                           1      186    0       0.500           50.0%
u_dispatch_buffer.u_scalar.u_clock_gate.u_icg    1      0      1       0.976           97.6%
u_dispatch_buffer.u_uop_high.u_clock_gate.u_icg  1      0      1       0.981           98.1%
u_dispatch_buffer.u_uop_low.u_clock_gate.u_icg   1      0      1       0.976           97.6%
u_mask_unit.g_tag[*].u_mask_gate.u_icg           8      256    0       0.004 to 0.004  0.4%
u_mask_unit.u_input_gate.u_icg                   1      40     0       0.004           0.4%
===============================================  =====  =====  ======  ==============  ==========

In release 1.3, 4,200 of the lane's 7,056 flops (59.5%) sat behind 51
gates and 186 of the top's 3,331 (5.6%) behind 4. The gates of release 2.0
(the multiplier's, the M1 to M3 stages' and the mask slices' in the lane,
the mask unit's in the top) run in 0.4% of the cycles or none on the
workload, which has no multiply and no compare; their 0.4% are the reset
cycles. The register file gates run in 97% of the cycles, as before.

7 Verification
==============

The locked bench (``tb/``, ``model/``, unchanged; the lock check passes)
ran in the whole sign-off runs of the release build (record "Release 2.0")
on the RTL and on the synthesized and final netlists of both levels in
both grades, and every run passed: one micro-op a cycle on the workload
and a mask path of 6 cycles. Line and branch coverage stay at 100% at both
levels, as in release 1.3. Each final netlist was proved equal to the RTL
by the sign-off command's equivalence checks at both levels in both
grades, and the flow's own proof of the lane (``make eq-lane``) passed in
the continuous integration script. The scan shift simulation through
every chain and the four-state simulation of the RTL and of both final
netlists passed in the own checks of both grades.

The mutants were drawn from the RTL of release 2.0. In the lane's draw 26
of 30 were caught (86.7%, control draw 95%), in the top's 29 of 30 (96.7%,
control draw 85%). The survivors are listed below.

=======  ==============================================  ================================================
number   mutation                                        trace
=======  ==============================================  ================================================
9, 10,   the lane's survivors of release 1.3: write      the same mutations as in release 1.3, argued in
13, 106  enable of copy A held high, read enables of     record "Surviving mutants: better tests",
         copies C and B raised, ``md`` bit 2 of queue    section 2; the RTL around them did not change
         entry 23 held high
22, 93,  the top's survivors of release 1.3:             as above
98, 100  ``scan_tail_q[2]`` inverted, ``wd_rf_q``
         load enable held, copy A read enable raised,
         reset of ``r2_cmp_q`` lost in lane 1
23       ``~reset_n`` inverted in the enable of the      Not only a lost saving. The gate opens on every
         lane's mask slice gate (P3)                     cycle out of reset, which only runs the clock,
                                                         but it stays shut in reset, so the slices keep
                                                         their old bits instead of taking all ones. A
                                                         masked micro-op that reads a mask register with
                                                         no compare into it since the last reset would
                                                         then merge with stale bits. The locked bench
                                                         has no such micro-op after a reset, so the
                                                         mutant survives; it is listed as a weakness of
                                                         the bench.
=======  ==============================================  ================================================

No survivor in either draw only disables a saving: the draws hit no other
enable or isolation of the new measures.
