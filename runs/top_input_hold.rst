.. ==========================================================================
.. top_input_hold.rst : the top's hold margin on the paths from its inputs
.. ==========================================================================

========================================
Top hold margin on the input ports
========================================

1 Aim
=====

Release 1.3 keeps hold at FF at each level at least at release 1.2's
figure. Its first build (commit c5504c0, runs clean_7 and clean_7_1ghz;
record "Release 1.3: first build") missed that at the top in both grades:

.. code-block:: text

   grade     sign-off hold at FF (shift / func)   release 1.2   worst path
   900 MHz   +6.0 / +6.7 ps                       +8.3 ps       ld_data[76] -> u_port1.ldw_data_q[12]
   1 GHz     +9.7 ps                              +10.2 ps      load data inputs into the port blocks

Every other margin of release 1.3 held. This record gives the cause, the
four trials that were built to cure it, and the measure kept. Each trial
was built in the working tree from the release's placed lane and top (the
clean build of c5504c0, copied), from the tree stage of the top on, in both
grades; the lane's views came out byte for byte the same as the release's
in every trial.

2 Cause
=======

The worst path runs from the input port through its input buffer, one AND
gate of the port block's load write and one hold buffer into the load
register. Its external delay counts from the mean clock arrival at the
registers (the constraints' port budgets), that is from the clock pin of a
register near that mean, and the load register's clock comes 27 to 28 ps
after it. Read on the release's routed top:

.. code-block:: text

   ld_data[76] -> u_port1.ldw_data_q[12], FF    flow (routed.spef)   sign-off
   reference register's clock                    181.5 ps             183.8 ps
   capturing register's clock                    207.1 ps             211.8 ps
   data path from the reference                   50.0 ps              48.6 ps
   slack (8 ps of uncertainty, library hold)      +9.7 ps              +6.0 ps

Sign-off's own extraction puts the capturing clock 2.3 ps further behind the
reference and the data path 1.4 ps faster. Earlier in the flow the same
paths read higher still: of the 1,590 paths from the top's clk inputs, the
repair on global routes saw them a median 7.4 ps above the routed top, and
the load registers of u_port3 up to 13.4 ps above it (u_port3.ldw_data_q[21]
+21.8 ps on global routes, +8.4 ps routed, trial 3). The routed tree moves
the port blocks' clock against the registers that the port delays count
from, so a margin set on global routes does not reach sign-off on these
paths. The setup slack of the same paths is over 340 ps at SS.

3 Trials
========

The table gives the top's cells and the flow's setup (SS) and hold (FF)
slack on global routes and on the routed top, and where sign-off timing was
run (``signoff run ... --only timing``, each into a folder of its own), its
setup and hold. Release 1.3's first build is the reference.

.. code-block:: text

   run                 grade   cells    GR setup   routed setup   flow hold   sign-off setup / hold
   first build         900     16,456     +6.4        +25.6          +8.4       +71.3 / +6.0
   first build         1 GHz   16,950    -13.0         +5.8          +9.6        +6.2 / +9.7
   input_hold_1        900     16,991     +0.9         +5.7          +8.4       not run
   input_hold_1_1ghz   1 GHz   17,023    -30.4        -16.8          +9.7       not run
   input_hold_2        900     16,914    +10.2         +6.7          +9.9       not run
   input_hold_2_1ghz   1 GHz   17,024    -31.2        -17.8         +10.4       not run
   input_hold_3        900     16,456     +6.4        +26.1          +8.4       +71.5 / +6.2
   input_hold_3_1ghz   1 GHz   16,950    -13.0         +4.2          +9.7        +4.1 / +11.8
   input_hold_4        900     16,456     +6.4        +28.3          +8.1       +69.8 / +10.4
   input_hold_4_1ghz   1 GHz   16,950    -13.0         +5.8         +10.0        +5.9 / +12.0

- input_hold_1: the repairs after the tree and on global routes and the
  ECO timed the named inputs with their minimum input delay 4 ps earlier
  (a hold margin of 4 ps more on those paths alone). The repair on global
  routes found 87 endpoints under the margin and put 533 hold buffers into
  the port blocks' rows, which were already packed ("no room was found in
  the rows for more hold cells"; the first build had put 98 there). The
  lane-output paths into the same port blocks lost 20 ps of setup
  (u_lane2/done_valid into u_port2.done_q, +5.7 ps in the flow), and the
  1 GHz top ended at -16.8 ps. Not kept; no routed sign-off.
- input_hold_2: the same margin in the repair after the tree alone, where
  the rows had room (94 more hold cells). The repair on global routes then
  found 42 endpoints under its own margin, mostly others, and again put 462
  hold buffers into the packed rows; the flow's setup fell the same way.
  Not kept.
- input_hold_3: no margin in the repairs. On global routes, after the hold
  repair, each path from the named inputs that ended under the repair's
  margin plus 4 ps had its first buffer from the port swapped for the
  kit's delay cell of the same width (BUFx2 to HB2xp67, BUFx4 to HB4xp67,
  of the same threshold voltage): about 9 ps more at FF for no area and no
  new cell. 57 swaps at 900 MHz and 42 at 1 GHz; the top's cells and setup
  stayed as in the first build. Sign-off still read ld_data[76] at +6.2 ps
  (shift) and +6.6 ps (func): on global routes it read about +14 ps (+13.6
  ps when estimated again from the saved routes), at the bound, and was
  not swapped. At 1
  GHz sign-off read +11.8 ps. Not kept at 900 MHz; the comparison of global
  routes with the routed top in section 2 comes from this trial.
- input_hold_4: as input_hold_3 with the bound at the repair's margin plus
  20 ps (30 ps at 900 MHz, 33 ps at 1 GHz), set from section 2: in
  input_hold_3 no path over 30 ps on global routes ended under +12.5 ps on
  the routed top. 440 swaps at 900 MHz (none refused, one path with no
  buffer on it) and 457 at 1 GHz (three refused for setup); the worst path
  from the named inputs on global routes went from +10.4 to +26.1 ps and
  from +9.2 to +29.9 ps. The flow's worst hold on the routed top is now an
  AXI input (axi_bready, +8.1 ps), which sign-off reads over +17 ps.
  Sign-off timing: +10.4 ps at 900 MHz (u_port0.std_data_q[6] into
  u_port0.std_data_q[31]) and +12.0 ps at 1 GHz, both register to
  register; setup +69.8 and +5.9 ps. Flat timing on the flow's extraction:
  hold +8.0 ps (func) and +10.7 ps (shift) at 900 MHz, +10.0 and +10.1 ps
  at 1 GHz; both budget tables 272 of 272 entries non-negative. Kept.

4 The measure kept
==================

``input_hold_margin`` (20 ps) and ``input_hold_margin_ports`` in
``flow/vxu/backend.tcl``, and the procedure ``input_hold_swap`` in
``flow/common/corners.tcl``, called by ``flow/common/groute.tcl`` after the
hold repair on global routes; the lane sets no such margin and is
unchanged. Both grades take the same setting. The stage summary of global
routing gives the number of swaps, those taken back for setup, and the
worst input hold slack before and after them.

The sign-off figures of the release build, from a clean checkout of commit
1a9dd01, are in record "Release 1.3".
