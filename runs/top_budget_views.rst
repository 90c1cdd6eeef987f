.. ==========================================================================
.. top_budget_views.rst : the top placed and routed against the lane budgets
.. ==========================================================================

=================================================
Top placed and routed against the lane budgets
=================================================

1 Cause
=======

After the lane port rebudget (record "Lane port rebudget"), flat timing held
the lane constraint set in 269 of its 272 entries on the layouts of commit
d89ed2f. The store credit into lane 0 took 196.3 ps of its 150 ps, because
the top had placed its register 49 um east of the lane pin, and lane 0's
completion valid was captured 6.8 ps before its 0 ps minimum allowed. The
top's flow timed each lane through the lane's own timing view. That view
leaves most of the period inside the lane, so the top saw 65 ps and more of
setup slack on the credit path and nothing held its side of any lane port
to the budget that the lane had been closed against.

2 Change
========

From commit 7256b2a the top's flow reads a budget view of the lane in place
of its own view (``flow/lane/budget_view.py``, Shendi-VXU specification,
section 12.3). Each corner's view keeps its pins, capacitances, output slews
and clock-pin groups, and every setup, hold and clock-to-output table is set
to the figure that the lane's port budgets give, counted from the mean clock
arrival at the lane's registers. The lane's views step writes that mean
arrival for each corner: 205.49 ps late and 174.30 ps early at SS, 150.44 and
128.48 ps at TT, 118.89 and 102.15 ps at FF, with 30, 22 and 17 ps of slew at
the clock pin, the figures that the sign-off runs of release 1.0 read at the
four lane pins. Sign-off, flat timing and the hand-off keep the lane's own
views. The generator fails on a port without a budget and on an output pin
that lacks its early or late group; both were seen to fail on such an input
(a lane constraint file without the store-credit line, and a view whose
``sdf_cond`` lines were removed).

3 Runs
======

Three runs of the top from its floorplan to the final layout, each on the
flow's own extraction, at 3 threads. The lane was not rebuilt: its final
layout, netlist and views are byte for byte those of release 1.0.

=====  ==================================  ========  ========  =========  ==========
run    change                              placed    groute    routed     final
=====  ==================================  ========  ========  =========  ==========
bv_1   budget views, ideal view unshifted  -437.3    -254.0    -200.7     -200.7
bv_2   ideal view shifted as the timer     +42.8     +4.5      -6.4       -6.4
       does
bv_3   threshold swaps in the ECO stage    +42.8     +4.5      -6.4       +7.2
=====  ==================================  ========  ========  =========  ==========

Setup WNS at SS in ps, against the budgets where a lane port ends the
path. Release 1.0 read -464.6 ps at placement (against the lane's own view)
and +62.7 ps on the routed top.

bv_1. With ideal clocks the router's timer places a hardened block's clock
pin early by the tree latency of its view: by -166.1 ps for a setup
capture and -199.1 ps for a late launch at SS, the view's minimum and
maximum at zero slew. The first ideal view counted the budgets from 0, so
every lane input was held 166 ps too tight (``std_credit`` -98.9 ps after
placement with its register beside the pin, the ``ldw_data`` bits of lane 0
about -35 ps). Placement repair spent itself on those, and the stall
counter path from the dispatch buffer into the AXI block, which release 1.0
had also left at -464.6 ps after placement, was no longer mended: -437.3 ps
placed, -200.7 ps routed. The run was stopped at the final report and not
signed off.

bv_2. The ideal view now undoes the timer's shift (specification, section
12.3). Placement ended at +42.8 ps, with the stall counter path repaired
and the store-credit registers beside their pins (``u_port0.std_credit_q``
at x = 5.1 um, against 55.4 um in release 1.0). The routed top missed by
-6.4 ps on two paths, lane 3's and lane 1's ``crd_load`` into the port
blocks' ``load_return_q``, and flat timing showed the same two entries of
the budget table negative (-4.3 and -1.5 ps). Each path carried three or
four hold buffers on the register's D pin, put there by the hold repair at
global route. There the router priced the top's leaf clock wires longer
than it later built them: the capture register's clock read 235.5 ps at FF
on the global-route estimate against 201.8 ps routed, while the lane pin
moved only from 91.8 to 75.5 ps. The routed hold slack of those paths was
96 ps at FF, so the buffers were no longer needed.

bv_3. The ECO stage on the routed top now swaps each RVT data cell of a path
under 5 ps of setup for its LVT twin, worst path first, and keeps a swap
only where the hold slack through the cell stays at or above the 10 ps
hold margin at both corners. No wire changes. It swapped 14 buffers, took
none back, and the top ended at +7.2 ps against the budgets (eco.changes of
the run lists each cell with its hold slack, 75.7 to 92.1 ps). The top has
17,453 cells, 543 more than release 1.0, and 2,591.0 um2 of cell area
(+2.5 %).

4 Sign-off and flat timing
==========================

Whole sign-off runs at commit 7256b2a, in the working tree of that commit:
the lane without ``--record`` (its figures within the recorded ones), then
the top with ``--record`` (``runs/signoff.csv``).

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.061245 hold_slack_ns=0.0055
   SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        1 of 2 items passed
   setup_slack_ns=0.079115 hold_slack_ns=0.008272 cell_area_um2=2591 wire_length_um=1.9811e+05 power_mw=142.55

The top's setup slack rose from 66.7 to 79.1 ps and its hold slack fell
from 9.2 to 8.3 ps. The only open item is the die area goal, listed in
``signoff/pending`` (section 13 of the specification).

The project's own checks then ran on those layouts with the sign-off runs'
extracted wires (``make own-checks``). All passed but the listed top
utilization (19.7 % against 52 %). Flat timing: setup +60.0 ps at SS in the
functional mode, hold +18.6 ps at SS and +5.5 ps at FF in both modes. The
lane port budget table (record "Lane port budget slack") holds in all 272
entries; the closest are ``done_valid`` of lane 1 (setup +11.9 ps),
``std_data`` of lane 3 (setup +16.2 ps) and ``scan_in`` of lane 3 (hold
+15.4 ps at FF). The store credit into lane 0 now takes 129.6 ps of its 150
ps (+20.4 ps), and lane 0's completion valid holds with +29.9 ps at FF. Clock
check at SS: trunk 143.9 to 149.1 ps, the top's registers -9.1 to +13.0 ps
from the lanes' mean (limit 20 ps), latest sink 361.8 ps, skew across the
hierarchy 26.8 ps. IR: 0.776 % in the lane and 1.485 % in the top.

5 Clean checkout
================

A clean checkout of commit 27188f7 (the commit that records the figures
above), with an empty ``build/``, was built with ``make signoff`` and then
``make handoff handoff-check``, 36 minutes for the first at 10 sign-off
jobs. The sign-off verdicts and every figure of both levels equal those of
section 4, and the run compared them with ``runs/signoff.csv`` (top: 17 of 17
recorded figures within their tolerance):

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vxu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   check-floorplan-vxu  failed, listed in signoff/pending as top-utilization
   flat-timing  passed
   budget table: 272 entries, 0 negative; runs/lane_port_budgets.rst
   hand-off read-back of build/handoff passed

Every other own check passed. The flat timing, clock and IR figures and the
budget table are those of section 4, and the table that the check wrote
equals the committed one. The top has 17,453 cells after routing, and the
top's floorplan check reads 19.7 % against 52 %.

``signoff run --release`` then ran on each level of the same checkout, with
an output folder of its own:

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release run fails an open item, and the top's only one is the listed
die area goal; its figures equal those above.

6 What this leaves
==================

The budget was not changed a second time: every entry of the table is
non-negative under the budgets of the rebudget, and the row
``lane-port-budgets`` left ``signoff/pending``. The top's utilization and the
unit's die area stay listed.
