.. ==========================================================================
.. power_breakdown.rst : power of release 1.2 by group, unit, cell role and net
.. ==========================================================================

=================
Power breakdown
=================

1 Runs
======

The breakdown is of release 1.2 at 900 MHz, the final layouts of run clean_6
(commit c701655, whose design files are those of 9facd9f). Two sources were
read:

- the sign-off power of run clean_6 for each level: its group figures
  (``report.json``) and its table of instances (``power/instances.tsv``);
- the flow's own power of the same final layouts, ``make power-lane`` and
  ``make power-vxu`` (``flow/common/power.tcl``): the typical corner, the
  routed level's extracted wires, and the activity that the sign-off run's
  workload recorded for each pin of the same netlist (every one of the
  130,807 pins and ports of the lane was annotated). ``make
  power-breakdown`` (``flow/common/power_breakdown.py``) wrote the tables
  of sections 3 and 4 from it; they are generated and copied here as
  written.

The flow's figures lie within 3% of sign-off's. The sign-off macro group
also holds the register file macros' locked power (1.4 mW a lane macro, 1.8
mW a dispatch buffer macro), which no view holds, and at the top the four
lanes at their own run's power; the flow's macro group holds the macros'
own views alone. The non-macro power, total less the macro group, is the
part that the layout owns.

2 Groups
========

The power of each level by group, in mW, is listed below: sign-off's
(clean_6) and the flow's, on the same activity.

========================  ===========  ===========  ===========  ===========
group                     lane,        lane,        top,         top,
                          sign-off     flow         sign-off     flow
========================  ===========  ===========  ===========  ===========
clock                     1.573        1.604        1.741        1.806
sequential                4.519        4.532        4.282        4.351
combinational             3.671        3.744        2.402        2.487
macro                     18.772       14.574       134.128      14.594
leakage (in the above)    0.414        0.414        0.402        0.402
internal (in the above)   20.205       20.213       19.779       19.849
switching (in the above)  3.715        3.826        2.836        2.987
total                     28.534       24.453       142.554      23.238
non-macro                 9.762        9.879        8.426        8.645
========================  ===========  ===========  ===========  ===========

In each level the flops draw nearly half the non-macro power (4.52 of 9.76
mW in the lane, 4.28 of 8.43 mW in the top), and most of it is internal
power: the clock pins of the flops that run every cycle and the data pins
of those that do not. Leakage is 0.41 mW a level, of which 0.387 mW is the
macros'; the cells' own leakage is 0.03 mW in the lane and 0.02 mW in the
top.

3 Lane
======

3.1 Groups (flow)
-----------------

=============  ========  =========  =======  ======  ======
group          internal  switching  leakage  total   share
=============  ========  =========  =======  ======  ======
clock          0.507     1.095      0.002    1.604   6.6%
sequential     4.346     0.166      0.020    4.532   18.5%
combinational  1.237     2.500      0.006    3.744   15.3%
macro          14.123    0.065      0.387    14.574  59.6%
total          20.213    3.826      0.414    24.453  100.0%
=============  ========  =========  =======  ======  ======

Non-macro power (total less the macro group): 9.879 mW.

3.2 Units
---------

A cell that the netlist names in the hierarchy belongs to that unit; an
unnamed cell takes the unit that most of the cells it drives belong to,
followed through unnamed logic to the registers, macros and ports. The ALU
has no registers of its own, so its cells fall to the pipe's row with the
operand bypass, the mask merge and the write-back that surround it. Fill
and decap cells draw nothing.

===================================================  =====  ========  ========  =========  =======  ======
unit                                                 cells  area um2  internal  switching  leakage  total
===================================================  =====  ========  ========  =========  =======  ======
register file macros and their gates                 452    731.0     14.183    0.323      0.387    14.893
select and queues                                    15269  2783.7    2.252     0.616      0.017    2.885
pipe: operands, bypass, ALU, mask merge, write-back  7047   1030.7    1.668     0.747      0.003    2.419
multiplier                                           4003   544.6     0.824     0.798      0.002    1.624
clock tree                                           410    79.5      0.488     1.091      0.002    1.581
port registers                                       603    95.5      0.328     0.107      0.000    0.436
scoreboard                                           1086   162.2     0.249     0.029      0.001    0.279
load buffer                                          1086   247.6     0.171     0.096      0.002    0.268
reorder                                              295    39.2      0.049     0.018      0.000    0.067
unconnected                                          328    26.0      0.001     0.001      0.000    0.002
decap fill                                           19339  3741.8    0.000     0.000      0.000    0.000
===================================================  =====  ========  ========  =========  =======  ======

3.3 Cell roles
--------------

Clock tree buffers are the cells that drive clock nets; hold repair buffers
are those that the hold repair added; timing and design repair buffers are
the buffers and inverters that the other repairs added.

================================  =====  ========  ========  =========  ======
role                              cells  area um2  internal  switching  total
================================  =====  ========  ========  =========  ======
macros and partitions             3      702.2     14.123    0.065      14.574
flops                             7056   2572.7    4.346     0.166      4.532
remaining logic                   17772  1945.7    0.989     1.545      2.538
clock tree buffers                410    79.5      0.488     1.091      1.581
timing and design repair buffers  1912   173.0     0.166     0.902      1.069
hold repair buffers               3375   253.4     0.083     0.053      0.137
clock gates                       51     13.4      0.019     0.004      0.023
decap fill                        19339  3741.8    0.000     0.000      0.000
================================  =====  ========  ========  =========  ======

3.4 Nets
--------

A net's switching power is half its load times the square of the supply
(0.7 V) times its toggle rate; the source is the first cell before the
net's chain of buffers.

=======  =====================  ============================  ====================================  =====  =======  ====  ==========  ====
net      driver                 source                        loads in                              loads  load fF  wire  toggles/us  uW
=======  =====================  ============================  ====================================  =====  =======  ====  ==========  ====
net1481  rebuffer1481 (BUFx6f)  remap2088                     select and queues and 8 more          44     38.77    38%   876         8.32
_20844_  _38629_ (INVx6)        remap2088                     select and queues                     43     35.10    43%   876         7.53
net2396  rebuffer2583 (BUFx5)   _29705_                       select and queues                     38     34.94    17%   877         7.51
net586   rebuffer586 (BUFx4)    u_pipe.wd_rf_q[37]$_DFFE_PP_  register file macros and their gates  3      34.59    57%   872         7.39
net1486  rebuffer1486 (INVx8)   remap2088                     select and queues and 5 more          38     31.93    44%   876         6.85
net528   rebuffer528 (BUFx4)    u_pipe.wd_rf_q[5]$_DFFE_PP_   register file macros and their gates  3      31.87    53%   872         6.81
net1528  rebuffer1528 (BUFx5)   _29399_                       select and queues                     38     30.60    39%   877         6.58
net636   rebuffer636 (BUFx4f)   uop_vd_q[0]$_DFF_P_           select and queues                     37     30.00    29%   874         6.43
net920   rebuffer920 (BUFx4)    _26450_                       select and queues                     13     28.79    69%   874         6.17
_20540_  _38325_ (INVx4)        _29399_                       select and queues                     37     28.68    43%   877         6.17
net1701  rebuffer1701 (BUFx5)   _29399_                       select and queues                     37     28.65    41%   877         6.16
net1487  rebuffer1487 (INVx8)   remap2088                     select and queues                     38     28.31    38%   876         6.08
=======  =====================  ============================  ====================================  =====  =======  ====  ==========  ====

All clock nets: 461 nets, 1.095 mW switching, wire 43% of their load. All other nets: 2.731 mW, wire 35% of their load.

Named buses, traced from their sink pins through buffers and inverters

======================================================  =========  ====  =======  =======  ====  ======  ===============
bus                                                     sink nets  nets  buffers  load fF  wire  net mW  buffer cells mW
======================================================  =========  ====  =======  =======  ====  ======  ===============
write-back broadcast to the three register file macros  112        326   262      2537     53%   0.262   0.306
======================================================  =========  ====  =======  =======  ====  ======  ===============

3.5 Clock gating
----------------

Clock gating: 4200 of 7056 flops (59.5%) sit behind one of 51 clock gates.

===========================================  =====  =====  ======  ==============  ==========
gate                                         gates  flops  macros  enable duty     clock runs
===========================================  =====  =====  ======  ==============  ==========
u_load_buffer.g_entry[*].u_clock_gate.u_icg  8      560    0       0.000 to 0.000  0.0%
u_pipe.u_rf_a.u_clock_gate.u_icg             1      0      1       0.976           97.6%
u_pipe.u_rf_b.u_clock_gate.u_icg             1      0      1       0.972           97.2%
u_pipe.u_rf_c.u_clock_gate.u_icg             1      0      1       0.971           97.1%
u_select.g_entry[*].u_clock_gate.u_icg       40     3640   0       0.000 to 0.486  2.4%
===========================================  =====  =====  ======  ==============  ==========

The clock runs column is the gated clock's toggle rate against clk's. The
register file gates run in 97% of the cycles, the queue entries' gates in
2.4%, and the load buffer's not at all on this workload.

4 Top
=====

4.1 Groups (flow)
-----------------

=============  ========  =========  =======  ======  ======
group          internal  switching  leakage  total   share
=============  ========  =========  =======  ======  ======
clock          0.595     1.211      0.000    1.806   7.8%
sequential     4.127     0.215      0.008    4.351   18.7%
combinational  0.939     1.541      0.007    2.487   10.7%
macro          14.187    0.020      0.387    14.594  62.8%
total          19.849    2.987      0.402    23.238  100.0%
=============  ========  =========  =======  ======  ======

Non-macro power (total less the macro group): 8.645 mW.

4.2 Units
---------

The row of the lane pins holds the top's cells whose loads are mostly lane
pins; the lanes themselves count at their own runs' power in sign-off and
draw nothing here.

===============================================  =====  ========  ========  =========  =======  ======
unit                                             cells  area um2  internal  switching  leakage  total
===============================================  =====  ========  ========  =========  =======  ======
dispatch buffer macros                           711    900.2     14.308    0.309      0.387    15.004
port blocks                                      9323   1520.5    3.117     0.899      0.010    4.026
clock tree                                       170    30.0      0.591     1.208      0.000    1.800
dispatch buffer                                  2482   347.5     0.885     0.293      0.002    1.179
mask unit                                        1347   230.3     0.409     0.000      0.001    0.410
steering                                         584    89.5      0.193     0.053      0.000    0.247
lane pins (the lanes' power is their own runs')  804    40088.4   0.050     0.188      0.000    0.238
AXI4-Lite registers                              1312   175.8     0.179     0.020      0.001    0.201
completion merge                                 457    60.5      0.079     0.014      0.000    0.093
load path                                        151    20.2      0.024     0.000      0.000    0.024
reset                                            19     3.5       0.008     0.000      0.000    0.008
top registers                                    31     3.5       0.005     0.001      0.000    0.006
store path                                       16     2.0       0.001     0.000      0.000    0.001
unconnected                                      53     4.9       0.000     0.000      0.000    0.000
decap fill                                       34059  9916.1    0.000     0.000      0.000    0.000
===============================================  =====  ========  ========  =========  =======  ======

4.3 Cell roles
--------------

================================  =====  ========  ========  =========  ======
role                              cells  area um2  internal  switching  total
================================  =====  ========  ========  =========  ======
macros and partitions             7      40885.7   14.187    0.020      14.594
flops                             3331   1211.7    4.127     0.215      4.351
clock tree buffers                170    30.0      0.591     1.208      1.800
timing and design repair buffers  4497   483.5     0.502     0.970      1.476
remaining logic                   7368   700.6     0.184     0.412      0.599
hold repair buffers               2083   164.2     0.253     0.159      0.413
clock gates                       4      1.0       0.004     0.002      0.006
decap fill                        34059  9916.1    0.000     0.000      0.000
================================  =====  ========  ========  =========  ======

Of the timing and design repair buffers, 2,176 are those that the top's
slew limit of 80 ps on every net added (0.743 mW). Of these 1,335 drive
logic, 781 drive other buffers and 60 drive lane pins.

4.4 Nets
--------

=======  ======================  =======================================================  ==========================  =====  =======  ====  ==========  ====
net      driver                  source                                                   loads in                    loads  load fF  wire  toggles/us  uW
=======  ======================  =======================================================  ==========================  =====  =======  ====  ==========  ====
net959   rebuffer959 (BUFx24)    _14439_                                                  dispatch buffer             38     31.41    39%   585         4.50
net970   rebuffer970 (BUFx24)    _14726_                                                  dispatch buffer             38     30.49    45%   584         4.36
net961   rebuffer961 (BUFx24)    _14440_                                                  dispatch buffer             40     29.89    41%   585         4.28
net4487  load_slew4541 (BUFx10)  _12886_                                                  port blocks                 2      26.33    95%   656         4.23
net4269  load_slew4323 (BUFx6f)  _12870_                                                  port blocks                 2      25.28    96%   584         3.62
net4271  load_slew4325 (BUFx5)   _12872_                                                  port blocks                 2      16.83    93%   874         3.61
net4136  load_slew4190 (BUFx5)   u_dispatch_buffer.tail_q[0]$_SDFFE_PP0P_                 dispatch buffer and 1 more  4      16.60    61%   877         3.57
net4278  load_slew4332 (BUFx4)   _12884_                                                  port blocks                 2      14.60    92%   875         3.13
net4497  load_slew4551 (BUFx10)  _12898_                                                  port blocks                 1      14.58    96%   876         3.13
net3017  load_slew3071 (BUFx6f)  u_dispatch_buffer.u_tag_ahead.pointer_q[0]$_SDFFE_PP0P_  dispatch buffer             2      14.04    92%   877         3.02
net968   rebuffer968 (BUFx16f)   _14725_                                                  dispatch buffer             21     19.94    44%   584         2.86
net1729  rebuffer1729 (BUFx4f)   u_dispatch_buffer.uop_q[6]$_SDFF_PP0_                    dispatch buffer and 1 more  2      12.94    88%   883         2.80
=======  ======================  =======================================================  ==========================  =====  =======  ====  ==========  ====

All clock nets: 174 nets, 1.211 mW switching, wire 29% of their load. All other nets: 1.776 mW, wire 52% of their load.

Named buses, traced from their sink pins through buffers and inverters

=================================================  =========  ====  =======  =======  ====  ======  ===============
bus                                                sink nets  nets  buffers  load fF  wire  net mW  buffer cells mW
=================================================  =========  ====  =======  =======  ====  ======  ===============
256-bit load data into the four lanes              256        539   283      1488     62%   0.163   0.108
dispatch fan-out: micro-op pins of the four lanes  288        605   317      1865     64%   0.140   0.106
=================================================  =========  ====  =======  =======  ====  ======  ===============

4.5 Clock gating
----------------

Clock gating: 186 of 3331 flops (5.6%) sit behind one of 4 clock gates.

===============================================  =====  =====  ======  ===========  ==========
gate                                             gates  flops  macros  enable duty  clock runs
===============================================  =====  =====  ======  ===========  ==========
u_axi_clock_gate.u_icg                           1      186    0       0.500        50.0%
u_dispatch_buffer.u_scalar.u_clock_gate.u_icg    1      0      1       0.976        97.6%
u_dispatch_buffer.u_uop_high.u_clock_gate.u_icg  1      0      1       0.981        98.1%
u_dispatch_buffer.u_uop_low.u_clock_gate.u_icg   1      0      1       0.976        97.6%
===============================================  =====  =====  ======  ===========  ==========

The gate of the AXI4-Lite registers is the divide-by-two of ``axi_clk``.
The top's other flops, those of the port blocks, the dispatch buffer and
the mask unit among them, run every cycle.

5 Measures planned from it
==========================

Each measure below was planned from the line of the tables above that is
quoted beside it, and judged with the flow's own power on the same
activity, at placement, after the tree and on the routed levels (record
"Power recovery").

=====================================  =========================================
measure                                line of the breakdown
=====================================  =========================================
flops with slack to the RVT twin of    flops: 4.532 mW of the lane's 9.879 mW,
their cell                             4.351 of the top's 8.645 mW, every one
                                       LVT, as synthesis maps them; the RVT
                                       scan flop's clock pin draws 0.511
                                       against 0.591 fJ a falling edge (TT)
the top's slew limit of 80 ps on the   2,176 buffers of that limit, 0.743 mW,
lane pins alone, not on every net      1,335 of them driving logic and 781
                                       other buffers, 60 lane pins
hold repair with the kit's delay       hold repair buffers: 3,375 cells and
cells                                  0.137 mW in the lane, 2,083 cells and
                                       0.413 mW in the top, all of them BUFx2
the tree's slew aim at the register    clock tree buffers: 1.581 mW in the
clock pins, to let smaller leaves      lane, 143 BUFx12 of 0.37 mW internal
drive the flops                        power; the flops' clock pin power is
                                       flat from 20 to 80 ps of slew
=====================================  =========================================

The other lines give the layout little to work on, for these reasons:

- The clock pins of the flops that run every cycle (2,856 in the lane,
  3,145 in the top) and the data pins of the gated queue entries, which the
  broadcast of each micro-op into all 40 entries toggles every cycle, are
  set by the RTL and its clock gating, which stay as they are. So are the
  multiplier's operands, which follow the pipe's operand registers on
  every operation.
- The lane's nets of most switching power are those broadcasts (37 to 44
  loads each, 17 to 43% wire): their load is the entries' pins.
- Leakage is 0.41 mW a level, 0.387 mW of it the macros'.
- The LVT logic cells and buffers that synthesis and repair chose draw
  0.24 mW of internal power in the lane (9,814 cells) and 0.15 mW in the
  top (6,359 cells); their RVT twins would save about a fifth of that, and
  they lie on the paths that needed them.
- Downsizing has little room: of the lane's 13,438 logic cells, 10,352 are
  of the smallest size and most of the 3,047 of size 2 have no size 1.
- The clock switching power is mostly the flops' own clock pins: of the
  ungated clock nets' 2,381 fF in the lane, 1,779 fF are pins.
