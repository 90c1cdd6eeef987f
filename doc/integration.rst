.. ==========================================================================
.. integration.rst : chip integration notes for Shendi-VXU
.. ==========================================================================

============================
Shendi-VXU integration notes
============================

1 Unit
======

Shendi-VXU is the vector integer execution unit of one big core, a hard
block in ASAP7 that closes at 900 MHz at the SS corner (0.63 V, 100 C),
and at 1 GHz in its faster speed grade (section 10).
Four identical lanes, one hardened partition placed four times, stand over
a strip that holds the top logic and the dispatch buffer. These notes are
for the engineer who places the unit in the chip and feeds its clocks,
resets, supplies and scan. Ports and behaviour are given in the Shendi-VXU
interface reference. Most figures come from a clean build of commit
27188f7 (record "Top placed and routed against the lane budgets"). The lane
is the lane of release 1.0 (commit 5d0c9d5), unchanged; the top was rebuilt
against the lane's port budgets after it.

Release 2.0 (commit 7665bcf) changes the RTL of both levels to save power:
clock gates on registers that hold a value only during a multiply, a
compare or a mask broadcast, operand isolation in front of the
multiplier, a split of the lanes' queue write bus and load-write
registers that keep still between beats (Shendi-VXU specification,
section 18). The ports, their timing budgets and their behaviour did not
change, and the outline, pins, supplies and scan ports are those of
release 1.3. Its hand-off views replace release 1.3's; the figures below
that name release 2.0 come from its clean build (record "Release 2.0").
The unit draws 129.3 mW on the workload at 900 MHz, where release 1.3
drew 140.6 mW. Release 2.1 (commit cab97e9) has release 2.0's design and
layouts; its constraints derate the register file macros from one file,
``sdc/macro_derate.sdc``, which the hand-off adds, and its views replace
release 2.0's.

2 Placement and power
=====================

2.1 Outline and keep-outs
-------------------------

The die is 390.960 x 156.060 um (61,013 um2, aspect 2.51), as derived in
the Shendi-VXU specification, section 13.1. The lanes, 91.098 x 109.890 um
each and all in R0, stand in a row along the north edge with channels of
6.102 um between them, from 4.176 um inside the west edge to 4.086 um
inside the east edge. The strip of 38.07 um along the south edge holds the
top logic, with the three dispatch buffer macros upright at its west end.
The core lies 4.050 um inside the north and south edges.

The unit routes signals on M2 to M7, and its mesh on M8 and M9 covers the
whole die, so the chip cannot route over it on M1 to M9. No halo around
the die is specified.

2.2 Pins
--------

All pins lie on the die edge, and the north edge carries none. Edges,
layers and pin counts are given in the Shendi-VXU specification, section
13.4. The order along each edge, set by the floorplan script and confirmed
in the final layout of the clean build of commit a5ee8d9, is listed below.

===============  ==========================================================
stretch          order
===============  ==========================================================
west             south to north: ``disp_valid``, ``disp_ready``,
                 ``disp_uop``, ``disp_scalar``, ``cmpl_valid``,
                 ``cmpl_data``, ``cmpl_credit``
east             south to north: the ``axi_`` ports in alphabetical order
south, lane i    west to east: the bits of lane i in ``ld_data``,
                 ``scan_in``, ``scan_out`` and ``st_data`` (for lane 0,
                 east of the macros)
south, centre    west to east: ``ld_valid``, ``ld_ready``, ``ld_preg``,
                 ``st_valid``, ``st_ready``, ``clk``, ``rst_n``,
                 ``aresetn``, ``scan_en``, ``scan_in[19:16]``,
                 ``scan_out[19:16]``
south, east end  ``aclken``, beyond the core
===============  ==========================================================

The west and east pins lie within the height of the strip. ``clk`` sits on
M5 at x = 195.47 um, under the channel between lanes 1 and 2.

2.3 Supply mesh
---------------

M8 and M9 carry the mesh of the unit over the whole die, in straps 1.6 um
wide with one strap of each net every 10.8 um on each layer. The M9 straps
are the supply pins ``VDD`` and ``VSS``, and in the clean build of commit
a5ee8d9 they run north to south over the core. M7 straps 0.544 um wide,
one of each net every 10.8 um, take the mesh down to the lane supply pins
(M6 straps 0.288 um wide every 8.64 um) and to the M6 straps of the strip,
through vias on a 0.078 um cut pitch (Shendi-VXU specification, section
14). The static drop of 3% per rail is shared as 1.0% in the lane and 2.0%
in the top, from ideal supplies on the M9 straps. The share of the chip
ahead of the M9 straps is not specified.

3 Clock
=======

The clock port ``clk`` runs at 900 MHz (1.111 ns) with 33 ps of setup and
8 ps of hold uncertainty. The port budgets count from the register whose
clock arrives nearest the mean arrival at the registers of the unit, and
the front end and the load-store unit must be clocked at that insertion.
The specification gives no fixed figure for it, only the budgets of the
Shendi-VXU specification, section 15, which limit the insertion from the
port to any sink to 590 ps at SS. On the layouts of release 2.0 (commit
7665bcf) the project's clock check found the mean arrival of the lanes at
371.3 ps and the top's own sinks at 361.0 to 384.8 ps after the port at SS.
The latest sink, 385.1 ps at SS, is the measured insertion. The clock
gates of release 2.0 deepen each lane's tree, so both figures lie about 10
to 13 ps later than release 1.3's (358.8 and 375.7 ps). Three of the four
clock buffers that head the top's own branches are SLVT, which puts the
top's registers 6 ps earlier, around the lanes' mean (record "Top register
window").

The AXI4-Lite clock of 450 MHz is divided from the core clock outside the
unit. The chip gives its phase on ``aclken``, high in each core cycle that
ends with a rising edge of the 450 MHz clock, so ``aclken`` alternates from
cycle to cycle. It enables a clock gate inside the unit, whose output
``axi_clk`` is constrained with edges {1 2 5} of ``clk``. The constraints
assume strict alternation, and a testbench assertion holds ``aclken`` to
it. ``aclken`` is timed as a ``clk`` input, and the AXI4-Lite master of the
chip must run on the 450 MHz clock whose rising edges coincide with those
of ``axi_clk``.

In scan shift ``clk`` runs at 10 ns. ``scan_en`` high opens all clock
gates, the AXI4-Lite gate included, so ``clk`` alone reaches the scan
flops.

4 Resets
========

The unit has two active-low resets, ``rst_n`` for the core domain and
``aresetn`` for the AXI4-Lite domain. Each can be asserted asynchronously,
at any time and for any length, and each can be used alone, with the
effects given in the Shendi-VXU interface reference, section 8.

Each reset pin reaches only a two-flop synchronizer, which stretches any
reset to at least four edges of its clock. The AXI4-Lite synchronizer is
clocked by ``axi_clk``. The synchronizers are on no scan chain. Assertion
is constrained to reach them within one period of their clock (1,111 ps and
2,222 ps from the pin), and release is not checked for hold.

The ready and valid outputs of a domain are low from the edge on which its
first synchronous reset flop asserts until the last stage of its reset
pipeline releases. A transfer can still complete on the first or second
rising edge after the pin falls, and it belongs to the discarded work.
While a domain is in reset the chip may withdraw or change an untaken
offer. ``disp_ready`` and ``ld_ready`` rise together on the seventh rising
edge of ``clk`` after ``rst_n`` rises, and the AXI4-Lite readys on the fifth
AXI edge after ``aresetn`` rises, counting the first edge after the rise as
the first; the first transfer is taken on the edge after (Shendi-VXU
interface reference, section 8).

5 Scan
======

The unit has full scan in 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``, with ``scan_en`` as the only test control (Shendi-VXU
specification, section 11). Chains 4i to 4i+3 pass through lane i and start
and end in plain flops of the port block under it. Chains 16 to 19 run
through the top and end in ``scan_tail_q[0]`` to ``[3]``. The project's
scan check printed the lengths listed below for the clean builds of
commits a5ee8d9 and d89ed2f.

===========  ==========  ===========
chains       flops each  output
===========  ==========  ===========
0 to 15      1,766       true
16           822         inverted
17 to 19     823         true
===========  ==========  ===========

The chains hold 31,547 flops in all. An ASAP7 scan flop has only an
inverted output, so the polarity of a chain follows from its length and
must be read again from each new netlist. The scan check prints it, and
the hand-off does not carry it.

For shift, ``scan_en`` is held high and ``clk`` runs at 10 ns. There is no
test mode pin, and the scan check holds ``rst_n``, ``aresetn``, ``aclken``
and all functional inputs low while it shifts. In functional mode
``scan_en`` must stay low, because the constraints fix it at 0 there and do
not time it. A capture mode is not specified.

6 Port budgets
==============

The budgets of the interfaces are given in the Shendi-VXU specification,
section 12.1. Each budget is the time that the chip may use outside the
unit, counted from the reference register of section 3, for inputs and
outputs alike. The chip must deliver each input within its budget from a
driver no weaker than BUFx4_ASAP7_75t_L, and load each output with at most
5 fF. The unit uses at most the period less the budget and 33 ps of
uncertainty. Hold is closed with a minimum delay of 0 outside, so inputs
may change from the reference edge on and outputs do not change before it.
The AXI4-Lite ports count from ``axi_clk``, and in shift each port has 4 ns
of the 10 ns period.

The sign-off of the top of release 2.1, with the lanes timed by their
views, met setup at SS with +69.7 ps and hold at FF with +10.3 ps. Flat
timing of the same layouts, with the extracted wires of all four lanes and
all fifteen register file macros derated 10%, met setup at SS with +55.4 ps
and hold at FF with +10.3 ps in both modes, and every lane port in every
instance held to the lane's port budgets (272 of 272 entries, worst
+15.9 ps; records "Release 2.0" and "Flat timing: the lane macros' 10%
derate").

Hold on the paths from the inputs is met with a margin of its own: the
routed tree moves the port blocks' clock against the register that the
port delays count from by up to 13 ps between global routes and the routed
top, and sign-off reads these paths 3 to 4 ps below the flow. On global
routes the top's flow therefore gives each input path under 20 ps more than
its hold margin a delay cell in place of its first buffer (record "Top hold
margin on the input ports"). An input into the unit may change from the
reference edge on, as the constraints state; the margin is the unit's.

7 Hand-off views
================

``make handoff`` gathers the views listed below from the final layouts in
``build/handoff``. Its ``MANIFEST`` names the source of each view, with the
commit and whether the working tree was clean, and its SHA-256 sum.
``make handoff-check`` reads every view back from that folder with a tool
that consumes it.

===========  ============================================================
folder       content
===========  ============================================================
``gds``      ``vxu.gds``, the unit with four lanes and the three dispatch
             buffer macros placed, and ``vxu_lane.gds``; the register file
             macros are referenced without a layout
``lef``      ``vxu.lef``, the unit abstract (390.960 x 156.060 um), and
             ``vxu_lane.lef``, the lane abstract, each with the layers it
             uses blocked over its whole area (M1 to M9 and M1 to M6)
``lib``      ``vxu_slow.lib``, ``vxu_typ.lib`` and ``vxu_fast.lib``, the
             unit timing views, and ``vxu_lane_slow.lib``,
             ``vxu_lane_typ.lib`` and ``vxu_lane_fast.lib``, the lane
             timing views
``netlist``  ``vxu_lane.v`` and ``vxu.v``, the final netlists
``spef``     both levels' parasitics, one file a corner from the sign-off
             run where it was made from the same layout, else the flow's one
             extraction
``sdc``      ``lane_func.sdc``, ``lane_shift.sdc`` (the lane constraint set
             after its rebudget), ``vxu_func.sdc`` and ``vxu_shift.sdc``,
             and ``macro_derate.sdc``, which each of them sources from its
             own folder
``timing``   the flat timing report of the unit, setup and hold in both
             modes, and the lane port budget table
===========  ============================================================

The lane views cover SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). They cover the functional mode only, written from the lane's
functional constraints without their driving cells, each in a session of
its own corner, and each keeps the tree inside the lane but not the source
latency of the trunk. The constraint sets take the mean-arrival reference
from the SDC procedures of the sign-off command.

The unit views are written in the same way from the final unit and the
unit's functional constraints, with each lane taken as its own view of the
same corner. They keep the unit's clock tree, so the core times the unit's
ports from its ``clk`` port, and they carry no OCV derate, which the core
applies. At SS, with 5 fF on each output, their clock-to-output delays of
five outputs (``cmpl_valid``, ``st_valid``, ``disp_ready``, ``ld_ready``,
``axi_bvalid``) came within 5 ps of the flat timing of the unit once its 5%
derate was taken out (record "Unit timing views"). The read-back holds the
clock-to-output delay of every output of both levels' views in the order
SS, TT, FF, which a view written with another corner's delays breaks.

8 Estimates
===========

The register file macros (fakeregfile_64x64 in the lanes, fakeregfile_128x64
in the dispatch buffer) have a typical view only. The same view is read at
SS, TT and FF, and the constraints derate it by 10% either way, so any path
through a macro at SS or FF is an estimate. The derate stands in
``sdc/macro_derate.sdc``, which every constraint file sources, so it holds
for the lanes' macros too when the unit is timed flat with the top's
constraints; keep it beside them. The kit has no layout for these
macros, and both GDS files carry them empty (Shendi-VXU specification,
section 8).

The power figures rest on the same macros. The limits give each 64x64 macro
1.4 mW and each 128x64 macro 1.8 mW at 900 MHz, and the IR runs saw about
6.9 mA a macro. The run of the top of release 2.0 counts each lane at the
25.56 mW of the lane run, 129.3 mW for the unit on the workload run. The
worst drops, 0.774% in the lane and 1.059% in the top (record "Release
2.0"), are therefore estimates, with ideal supplies on the supply pins of
each level. No bump map was given, and neither the drop with feeds at bumps
nor the current density was measured (record "Static IR drop of the top and
the lane").

The flow of the top takes the lanes' trees from their views. Its estimate
of the top's own sinks against the lanes' mean, which the clock centring
stage of the flow uses, read -9.0 to +11.6 ps at SS in release 2.0 after
that stage, where the clock check, with the extracted trees, finds -10.3 to
+13.5 ps against the 20 ps limit, and it read the lane trunks 5 to 10 ps
earlier than the check.

9 Open items
============

The pending list of the sign-off (``signoff/pending``) holds the rows
listed below as of release 2.1.

===============================  ====================================  ==============
row                              figure                                goal
===============================  ====================================  ==============
``top-utilization``              20.0% of the strip, placed top        52%
``vxu:goals:die_area_um2``       61,013 um2, die 156.06 um tall        52,300 um2
``vxu-1ghz:goals:die_area_um2``  the same, in the 1 GHz grade          52,300 um2
===============================  ====================================  ==============

The power goals of release 1.3 are met by release 2.0, and their rows are
gone (record "Power at the RTL"). The three rows follow from the
upright dispatch buffer macros, which set the strip at 38.07 um, after
three attempts to turn them failed on their M4 pin row. The row
``top-register-window`` of the first build of release 2.0 (the top's
registers 20.0 ps after the lanes' mean at 900 MHz) was closed at commit
7665bcf (record "Top register window"). The row
``lane-port-budgets`` of release 1.0 (3 of 272 entries negative) was
closed at commit 7256b2a, when the top's flow began to time its side of
the lane ports against the lane budgets.

10 The 1 GHz grade
==================

The unit is also built as a 1 GHz speed grade from the same frozen RTL, with
the same outline, pins, supplies, scan and interfaces (Shendi-VXU
specification, section 16). ``make GRADE=1ghz handoff`` gathers its views
in ``build/1ghz/handoff`` with the same names and layout as the release's.
The differences for the chip are listed below.

=================================  ======================  ======================
item                               900 MHz release         1 GHz grade
=================================  ======================  ======================
``clk`` and ``axi_clk``            1,111 and 2,222 ps      1,000 and 2,000 ps
reset assertion to the             1,111 and 2,222 ps      1,000 and 2,000 ps
synchronizers, from the pin
lanes' mean clock arrival, SS      371.3 ps                360.4 ps
top's own sinks from the mean, SS  -10.3 to +13.5 ps       -9.4 to +10.9 ps
latest sink, SS                    385.1 ps                377.1 ps
unit power on the workload         129.3 mW                141.6 mW
worst static drop, lane and top    0.774% and 1.059%       0.843% and 1.154%
=================================  ======================  ======================

The constraint files are the same files for both grades. They take the
period of ``clk`` from the environment variable ``VXU_GRADE``: read them
with ``VXU_GRADE=1ghz`` for the 1 GHz grade, and with the variable unset or
``900mhz`` for the release; any other value stops them with an error. The
outside delays of the unit's ports are the same in both grades, in ps, so
the front end and the load-store unit keep the same share of a shorter
cycle. The figures of both grades come from the sign-off runs and the
clock check of the clean build of release 2.0 (record "Release 2.0"); the
grade's power and drop rest on the macros' locked power at 900 MHz, and
with that power scaled to 1 GHz release 1.2's drop was estimated at about
0.87% in the lane and 1.54% in the top.
