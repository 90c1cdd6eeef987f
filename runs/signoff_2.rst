.. ==========================================================================
.. signoff_2.rst : second whole sign-off runs, both levels pass
.. ==========================================================================

=============================================
Second whole sign-off runs of both levels
=============================================

1 Run
=====

Both levels were built from a clean checkout of commit a5ee8d9 with
``make final-lane views-lane final-vxu``, and the sign-off command ran on
the lane and then on the top, each with ``--record``, in both modes at SS,
TT and FF. The project's own checks (``make own-checks``) then ran on the
same layouts and on the sign-off runs' final netlists and parasitics. The
clean build reproduced the working tree's layouts of both levels, final
summaries equal line for line.

Three changes separate these runs from the first ones (record "First whole
sign-off runs of both levels"). The top's tree has a skew bound of 20 ps and
its repair keeps 10 ps of hold margin (record "Top clock tree against the
lanes' mean arrival"). The scan check counts the port blocks' plain head flops. The
bench has a twelfth run, queue_fill, which fills both issue queues of every
lane.

2 Results
=========

Both levels give SIGNOFF PASS. The verdict lines read as follows.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record
   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The figures that moved against the first runs are listed below.

=================================  ===========  ===========  ===========  ===========
figure                             lane, 1st    lane, 2nd    top, 1st     top, 2nd
=================================  ===========  ===========  ===========  ===========
mutants, all draw                  76.7 %       90.0 %       76.7 %       96.7 %
mutants, control draw              70 %         95 %         75 %         80 %
setup slack, func, SS              +62.3 ps     +62.3 ps     +88.9 ps     +83.6 ps
hold slack, FF                     +6.9 ps      +6.9 ps      +8.6 ps      +9.1 ps
clock skew                         16.4 ps      16.4 ps      21.3 ps      18.7 ps
static IR drop                     0.78 %       0.78 %       1.30 %       1.42 %
placed cells                       30,514       30,514       15,144       14,920
=================================  ===========  ===========  ===========  ===========

The project's own checks all pass on these layouts but the floorplan
target of the top's utilization. Their main figures are listed below.

=====================================  ===================  ==============
check                                  figure               limit
=====================================  ===================  ==============
scan shift, lane and top               4 and 20 chains      every flop
four-state after reset, RTL, netlists  no unknown output    none
SLVT share                             0 %                  25 %
lane clock, latest sink and skew       219.0 and 18.1 ps    320 and 80 ps
top trunk to each lane clock pin       145.9 to 150.0 ps    250 ps
top registers from the lanes' mean     -0.7 to +19.4 ps     20 ps
latest sink from the clock port        363.7 ps             590 ps
skew across the hierarchy              30.6 ps              100 ps
flat setup at SS, func                 +60.4 ps             0 ps
flat hold at FF, func and shift        +6.9 ps              0 ps
static IR drop, lane plus top          0.78 % + 1.42 %      3 %
mask path on the netlists              6 cycles             7 cycles
top utilization                        19.8 %               52 %
=====================================  ===================  ==============

The flat timing run also wrote record "Lane port budget slack", each lane
port's slack in each instance against its 444 ps budget, before any
rebudget.

3 Open points
=============

The top's utilization stays a listed miss, for the reason in record
"Turned dispatch buffer macro: routing trial". The top registers sit within
0.6 ps of their 20 ps limit at SS, so a change of the lane's tree or of the
top's own spread can break it again. The register file macros have a
typical view only, so every path through them is an estimate.
