.. ==========================================================================
.. power_recovery.rst : power recovery at fixed RTL, trials and the measures kept
.. ==========================================================================

================
Power recovery
================

1 Aim and runs
==============

Release 1.3 takes power off each level at fixed RTL and timing, planned
from record "Power breakdown": at most 27.55 mW a lane and 137.8 mW for the
unit on the workload at 900 MHz, which is 8.78 mW of non-macro power in a
lane and 7.58 mW in the top's own logic, each a tenth under release 1.2.
The RTL stays at a1b0e55, with its clock gating, and so do the floorplan,
the macros, the pins, the power grid and the scan chains.

Each idea was built in the working tree from the release's placed lane and
floorplan and judged with the flow's own power on the workload's activity
(``make power-lane``, ``make power-vxu``), at placement, after the tree or
on the routed level, before any sign-off run. The trials are listed in
section 2, the measures kept in section 3, and the sign-off figures of the
release build, from a clean checkout, in section 4.

2 Trials
========

Every trial below was built with the flow of the working tree from the
release's placed lane and floorplan, and judged with the flow's own power
on the workload's activity (``make power-lane``, ``make power-vxu``;
record "Power breakdown", section 1) and the stage summaries' timing: setup
at SS, hold at FF, on the placement estimate up to the repair, on global
routes, and on the extracted wires from the detailed route on. The table
gives each level's non-macro power in mW at the stage named, against
release 1.2's at the same stage (lane 9.865 after the repair and 9.879
final; top 8.645 final), with the flow's setup and hold slack in brackets.
Runs power_1 to power_13 are at 900 MHz; power_14 to power_16 are of the
1 GHz grade, whose kept measures are those of power_9 (+5.8 / +9.6 ps at
the top).

========  ====================================  ================  ================  ==========================
run       change                                lane              top               decided
========  ====================================  ================  ================  ==========================
power_0   the router's own power pricing in     placed: 8.269     not run           not kept: 0.066 mW more
          placement (random inputs), lane       against 8.203                       than without
power_a   every flop of the repaired lane to    repaired: 9.579   not run           registers to RVT kept as a
          RVT, then setup repair by threshold   (+29.8 / +4.3)                      measure
          swaps alone
power_b   the router's power recovery and its   repaired: 9.867   not run           not kept: no cell changed
          slack spending on the repaired lane
power_1   flops with 45 ps of setup slack to    final: 9.569      final: 7.942      swap moved after the tree:
          RVT before the tree (ideal clocks);   (+44.2 / +3.2)    (+21.8 / +4.6)    hold at FF under the
          the top's 80 ps slew limit on the                                         release in both levels
          lane pins alone
power_2   the swap in the repair after the      not read (+41.2   not read (+7.2 /  swap moved after the hold
          tree, before its setup and hold       / +7.6)           +9.9)             repair, whose buffers took
          repair                                                                    the setup slack of RVT
                                                                                    port flops
power_3   the swap after the hold repair, then  final: 9.616      final: 8.005      kept; the top's hold at FF
          setup and hold repaired again         (+51.5 / +10.2)   (+20.0 / +4.2)    still short
power_c   the lane's tree without BUFx12        repaired: 9.512   not run           not kept: the tree's gain
                                                against 9.539                       went to the logic
power_4   the trees' slew aim at 75 ps at the   final: 9.532      final: 7.766      not kept: the lane's clock
          flops, both levels                    (+40.1 / +11.4)   (+6.5 / +2.1)     7 ps later cost the top's
                                                                                    lane-output paths 14 ps
power_h   the top's hold repair with the kit's  --                global routes:    delay cells tried in both
          delay cells, repair and global route                    hold cells 0.135  levels
          stages                                                  against 0.304 mW
power_6   delay cells in both levels; the       final: 9.439      global routes:    the top's global route
          top's flops on lane paths keep LVT    (+48.7 / +12.3)   3,739 buffers,    overflowed (6,246)
                                                                  setup -516 ps
power_7   the top's other nets at 118 ps        unchanged         final: 8.049      not kept: lane-output
                                                                  (+6.3 / +10.1)    paths at 6 ps
power_9   the lane's tree back at the default   final: 9.514      final: 8.028      kept, both grades
          aim; the top's hold repair without    (+33.3 / +12.5)   (+25.6 / +8.4)
          delay cells
power_10  the top's hold repair with the        unchanged         final (+6.1 /     not kept: 6.1 ps of setup
          smallest delay cell alone                               +8.5)
power_12  the top's hold margin 2 ps more in    unchanged         final (+7.8 /     not kept; 1 GHz -14.8 /
          both grades                                             +7.0)             +7.8
power_13  the top's ECO hold swaps also to      unchanged         final (+25.6 /    not kept; 1 GHz hold +0.4
          smaller buffers                                         +3.1)             ps
power_14  1 GHz: the top with 80 ps on every    unchanged         final (-28.3 /    not kept
          net                                                     +9.1)
power_15  1 GHz: that top without the register  unchanged         final (-16.2 /    not kept: stall counter
          swap                                                    +6.0)             path
power_16  1 GHz: that top without the slew      unchanged         placed -539 ps    not kept: stall counter
          limit in the lane views                                                   path
========  ====================================  ================  ================  ==========================

3 Measures kept
===============

The measures below stand in the flow of both grades, each with its reason
beside its setting (``flow/lane/backend.tcl``, ``flow/vxu/backend.tcl``).

=====================================  ==========================================================
measure                                where and how
=====================================  ==========================================================
flops with slack take RVT              repair stage after the tree (``flow/common/register_vt.tcl``):
                                       after the first setup and hold repair, every LVT flop whose
                                       setup slack at SS, at its data pin and on every path it
                                       launches, is at least 45 ps takes its RVT twin; setup and
                                       hold are then repaired again. The 45 ps cover the 41.5 ps
                                       that the worst path lost with every flop of the lane
                                       swapped (trial power_a). In the top, the flops on paths to
                                       and from the lanes keep LVT (1,020 of them), because those
                                       paths run in the windows of the lane port budgets and lost
                                       up to 28 ps on global routes (power_3 to power_6).
the top's 80 ps limit on the lane      every input pin of the lane's budget views carries the 80
pins alone                             ps slew limit that the top held every net to
                                       (``flow/lane/budget_view.py --input-slew``); the top's
                                       other nets are held to 118 ps, the edge that the repair on
                                       global routes asks of nets into and over the lanes, which
                                       without a limit added 3,739 buffers (power_6)
delay cells for the lane's hold        the lane's hold repair may take HB1xp67 to HB4xp67,
                                       which the cell bar keeps from every other repair; the
                                       top's hold repair keeps to BUFx2, since delay cells there
                                       cost the lane output paths their setup slack (power_7,
                                       power_10)
hold swaps on the routed level         the ECO stage swaps data cells of LVT on hold paths under
                                       the repair's margin for their RVT twins where setup allows
                                       (``flow/common/eco.tcl``); it took the top's routed hold at
                                       FF from +3.0 to +8.4 ps at 900 MHz and from +8.1 to +9.6
                                       ps at 1 GHz
=====================================  ==========================================================

Not kept: the router's power pricing at placement (power_0), its power
recovery (power_b), a lane tree without BUFx12 (power_c), a slew aim of 75
ps for the trees (power_4), the top's hold repair with delay cells
(power_h, power_7, power_10), a larger hold margin in the top (power_12)
and hold swaps to smaller buffers (power_13).

The flow's own power of the kept measures at 900 MHz, final stage, against
release 1.2's on the same activity, in mW (runs power_9 and power_9_vxu,
the same layouts as the release build's):

=====================  ==============  ==============  ==============  ==============
group                  lane, 1.2       lane, 1.3       top, 1.2        top, 1.3
=====================  ==============  ==============  ==============  ==============
clock                  1.604           1.584           1.806           1.805
sequential             4.532           4.246           4.351           4.208
combinational          3.744           3.684           2.487           2.015
non-macro              9.879           9.514           8.645           8.028
=====================  ==============  ==============  ==============  ==============

In the lane the flops gave 0.26 mW (release 1.2 to power_3) and the delay
cells 0.10 mW (power_3 to power_9), the hold cells' own power falling from
0.137 to 0.078 mW. In the top the flops gave 0.14 mW, and the
combinational part 0.47 mW: the buffers of
the slew limit went from 2,176 cells and 0.743 mW to 864 cells and 0.169
mW, while setup repair added buffers on the long nets of the strip
(rebuffers 0.472 to 0.711 mW).

4 Sign-off of release 1.3
=========================

The release build is a clean checkout of commit c5504c0 with an empty build
folder (runs clean_7 and clean_7_1ghz), signed off with ``make
SIGNOFF_FLAGS=--record signoff`` and ``make GRADE=1ghz SIGNOFF_FLAGS=--record
signoff``. The figures below are the sign-off command's, on the workload
run with the bench at the grade's period; the top's macro part holds the
four lanes at their own run's power and the three dispatch buffer macros.

4.1 Power, 900 MHz
------------------

========================  ===========  ===========  ===========  ===========
mW                        lane, 1.2    lane, 1.3    top, 1.2     top, 1.3
========================  ===========  ===========  ===========  ===========
total                     28.534       28.160       142.554      140.671
clock                     1.573        1.552        1.741        1.748
sequential                4.519        4.238        4.282        4.146
combinational             3.671        3.599        2.402        2.146
leakage (in the above)    0.414        0.396        0.402        0.397
macro                     18.772       18.772       134.128      132.631
non-macro                 9.762        9.388        8.426        8.040
goal, total               --           27.55        --           137.8
goal, non-macro           --           8.78         --           7.58
IR drop                   0.776%       0.776%       1.485%       1.483%
========================  ===========  ===========  ===========  ===========

The lane's own power fell by 0.374 mW (3.8%) and the top's by 0.386 mW
(4.6%); the unit's total fell by 1.88 mW, of which 1.50 mW in the four
lanes. Both goals are missed (section 5).

4.2 Worst paths, 900 MHz
------------------------

========================  ==========================================  ==========================================
check                     release 1.2 (clean_6)                       release 1.3 (clean_7)
========================  ==========================================  ==========================================
lane, setup at SS         +61.2 ps, ``u_pipe.bypass_b_q`` to          +47.8 ps, ``u_pipe.wd_q[3]`` to
                          ``u_pipe.cmp_bits[0]``                      ``u_pipe.cmp_bits[0]``
lane, hold at FF          +5.5 ps, ``u_select.g_entry[15].scalar_q``  +12.2 ps, ``u_select.g_entry[15].load_q``
                          to ``g_entry[14].scalar_q[3]`` (scan in)    to ``g_entry[13].none_q`` (scan in)
top, setup at SS          +79.1 ps, ``st_ready`` to                   +71.3 ps, ``st_ready`` to
                          ``u_port0.head_q[22]``                      ``u_port0.body_q[1][12]``
top, hold at FF           +8.3 ps (shift), ``ld_data[33]`` to         +6.0 ps (shift), +6.7 ps (func),
                          ``u_port0.ldw_data_q[33]``                  ``ld_data[76]`` to ``u_port1.ldw_data_q[12]``
flat timing, setup at SS  +60.0 ps                                    +46.4 ps
flat timing, hold at FF   +5.5 ps                                     +5.8 ps
lane port budgets         272 of 272 met, worst +11.9 ps              272 of 272 met, worst +14.1 ps
========================  ==========================================  ==========================================

Every margin of the specification holds at 900 MHz but one: the top's hold
at FF, +6.0 ps against release 1.2's +8.3 ps, on the load data inputs into
the port blocks' load registers. The flow's final stage read +8.4 ps on
these paths after the ECO's hold swaps, and sign-off 2.4 ps less; the paths
hold only RVT cells, so the swaps had nothing left to slow. On the worst
of them, ``ld_data[76]`` to ``u_port1.ldw_data_q[12]``, the repair on
global routes left +13.6 ps at FF; the extracted wires made its data path
3.2 ps faster (52.6 against 49.4 ps) and moved the register's clock 1.4 ps
later against the input's reference, for +9.7 ps in the flow and +6.7 ps
(functional mode) in sign-off. It is listed in ``signoff/pending`` (row
``top-hold-margin``).

4.3 The 1 GHz grade
-------------------

The 1 GHz grade takes the same measures and has no power goal. Its
sign-off figures against release 1.2's (clean_6_1ghz):

========================  ===========  ===========  ===========  ===========
mW                        lane, 1.2    lane, 1.3    top, 1.2     top, 1.3
========================  ===========  ===========  ===========  ===========
total                     31.297       30.958       156.236      154.648
clock                     1.745        1.722        2.040        1.985
sequential                5.008        4.712        4.741        4.665
combinational             4.165        4.148        2.686        2.582
leakage (in the above)    0.416        0.400        0.403        0.400
macro                     20.378       20.377       146.769      145.416
non-macro                 10.919       10.581       9.467        9.232
IR drop                   0.843%       0.843%       1.533%       1.535%
========================  ===========  ===========  ===========  ===========

========================  ==========================================  ==========================================
check                     release 1.2 (clean_6_1ghz)                  release 1.3 (clean_7_1ghz)
========================  ==========================================  ==========================================
lane, setup at SS         +52.2 ps, ``u_pipe.u_mul.product_q``        +42.6 ps, ``u_pipe.u_mul.product_q``
                          ``[10][11]`` to ``result_q[59]``            ``[2][0]`` to ``result_q[30]``
lane, hold at FF          +6.1 ps, ``u_select.g_entry[3].scalar_q``   +7.3 ps, ``uop_vd[1]`` to
                          to ``g_entry[8].scalar_q[31]`` (scan in)    ``uop_vd_q[1]``
top, setup at SS          +12.4 ps, ``u_dispatch_buffer.stall_q`` to  +6.2 ps, the same path
                          ``u_axi.stall_count_q[30]``
top, hold at FF           +10.2 ps, ``u_mask_unit.in_bits_q[12]`` to  +9.7 ps (shift), +9.9 ps (func),
                          ``g_tag[2].arrived_q[1]`` (scan in)         ``ld_data[248]`` to ``u_port3.ldw_data_q[56]``
flat timing, setup at SS  +12.3 ps                                    +6.3 ps
flat timing, hold at FF   +6.1 ps                                     +7.4 ps
lane port budgets         272 of 272 met, worst +18.3 ps              272 of 272 met, worst +12.8 ps
========================  ==========================================  ==========================================

Setup stays non-negative in every check. The top's hold at FF is 0.5 ps
under release 1.2's, and is listed with the 900 MHz figure (row
``top-hold-margin``).

5 Goals
=======

Neither power goal is met. Each level had three attempts, each planned from
the breakdown of the one before it:

================  ================================================  ================================================
attempt           lane                                              top
================  ================================================  ================================================
1                 flops with slack to RVT (power_1 to power_3):     the same, with the 80 ps slew limit on the lane
                  the flops are 46% of the lane's own power         pins alone (power_1, power_3): 2,176 buffers of
                                                                    that limit, 0.743 mW
2                 the trees' slew aim at 75 ps (power_4): the       delay cells for the hold repair (power_h,
                  leaf BUFx12 draw 0.37 mW and the flops' clock     power_7, power_10): 2,083 hold buffers of 0.413
                  pins draw the same at 40 and 80 ps                mW
3                 delay cells for the hold repair (power_6,         the lane-path flops kept LVT and 118 ps on the
                  power_9): 3,375 hold buffers of 0.137 mW          other nets (power_9), after the breakdown of
                                                                    power_6 showed 3,739 buffers for edges into the
                                                                    lanes
best, sign-off    28.16 mW, 9.388 mW own (goal 27.55 and 8.78)      140.61 mW, 7.983 mW own (goal 137.8 and 7.58;
                                                                    build of 1a9dd01, section 7)
================  ================================================  ================================================

What limits them, from the breakdowns:

- Lane: 4.24 mW of its 9.39 mW are the flops, of RVT where slack allowed
  (7,048 of 7,056). They are the clock pins of the 2,856 flops that run
  every cycle and the data pins of the 4,200 gated queue and load buffer
  entries, which the broadcast of every micro-op into the 40 entries
  toggles each cycle; the clock tree's 1.55 mW is mostly those clock pins'
  own load. Both are set by the frozen RTL and its clock gating. The
  multiplier's 1.6 mW follows the operand registers on every operation.
- Top: 4.15 mW of its 8.04 mW are the flops, 3,145 of 3,331 running every
  cycle, and 1.75 mW the tree that drives them. The 1,020 flops on paths to
  and from the lanes keep LVT, because those paths run in the lane port
  budgets' windows; the rest of the top's repair buffers serve the long
  nets of the 390 um strip.

The rows ``lane:goals:power_mw`` and ``vxu:goals:power_mw`` in
``signoff/pending`` hold these figures.

6 The lane's clock latency
==========================

In the 1 GHz grade of release 1.2 the trunk to ``u_lane2/clk`` was 166.7
ps at SS, over the 165 ps of source latency that the lane constraints
assume. The project's clock check now judges each lane's trunk against the
latency that ``constraints/lane_func.sdc`` states. Run on the final layouts
of release 1.2's 1 GHz grade (build of clean_6_1ghz), it failed:
``CLOCK FAIL: u_lane2 trunk, lane set's latency 166.7 ps over 165.0 ps``.
``make check-clock-trunk-demo`` runs it with lane constraints that state
20 ps less, and it fails on all four lanes, as it must (seen on the release
build: 155.8 to 160.3 ps over 145.0 ps).

The top's ECO stage, which sets the threshold flavour of the leaf buffer in
front of each lane pin, now keeps only the choices that leave every lane
pin's trunk within that latency. The latency was not derived again, and
the budget tables of both grades were rebuilt by the release build's flat
timing. The trunks of release 1.3 at SS:

==================  =============  =============
trunk at SS, ps     900 MHz        1 GHz
==================  =============  =============
``u_lane0/clk``     160.3          160.2
``u_lane1/clk``     156.1          158.1
``u_lane2/clk``     157.9          157.5
``u_lane3/clk``     155.8          155.8
latency assumed     165.0          165.0
==================  =============  =============

These are the clock check's figures on the release build (clean_7 and
clean_7_1ghz), which passes in both grades.

7 After the first build
=======================

The figures of sections 4 to 6 are those of release 1.3's first build
(commit c5504c0). Its top missed the hold margin of the release on its
input paths, and commit 1a9dd01 gives those paths delay cells in place of
their input buffers on global routes (record "Top hold margin on the input
ports"); the lane is unchanged, byte for byte. In the release build of
1a9dd01 (runs clean_8 and clean_8_1ghz, record "Release 1.3") the top draws
140.614 mW for the unit at 900 MHz, 7.983 mW of its own (5.3% under release
1.2's 8.426 mW, against the goal's 7.58 mW), and 154.562 mW and 9.146 mW at
1 GHz: its combinational power fell by 0.058 and 0.087 mW, the delay cells
drawing less than the buffers that they replaced. The rows of both power
goals in ``signoff/pending`` give the release build's figures. The trunks of that
build lie at 155.6 to 160.5 ps (900 MHz) and 155.8 to 160.2 ps (1 GHz).
