.. ==========================================================================
.. signoff_3.rst : third whole sign-off runs, after the rebudget
.. ==========================================================================

=============================================
Third whole sign-off runs of both levels
=============================================

1 Run
=====

Both levels were built from a clean checkout of commit 9a8620d with
``make final-lane views-lane final-vxu``, and the sign-off command ran on
the lane and then on the top, each with ``--record``. The project's own
checks then ran on the same layouts and on the sign-off runs' netlists and
parasitics. The runs are the first on the rebudgeted lane constraint set
(record "Lane port rebudget"), the top's centred clock (record "Top
registers centred on the lanes' mean arrival") and the slew limit on the
top's nets.

2 Results
=========

The lane passed and the top failed on one item. The verdict lines read as
follows.

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   SIGNOFF FAIL vxu (not signed off): 27 passed; failed: electrical; open:
     goals; not applicable: frozen, antenna, rebuilt, faults, record

   fail slew/func/SS: 1 pins over; worst u_lane2/scan_en 0.3086 ns (at most 0.2971)
   fail die_area_um2: 61013 (at most 52300) [open: ...]

The die area goal is listed in ``signoff/pending``, so it stands open and
not failed.

The figures against the second runs are listed below.

=================================  ===========  ===========  ===========  ===========
figure                             lane, 2nd    lane, 3rd    top, 2nd     top, 3rd
=================================  ===========  ===========  ===========  ===========
setup slack, SS                    +62.3 ps     +46.8 ps     +83.6 ps     +74.1 ps
hold slack, FF                     +6.9 ps      +4.2 ps      +9.1 ps      +10.0 ps
static IR drop                     0.78 %       0.78 %       1.42 %       1.61 %
cell area                          5,048.3 um2  5,045.3 um2  2,266.4 um2  2,560.5 um2
power                              28.56 mW     28.54 mW     142.1 mW     142.8 mW
=================================  ===========  ===========  ===========  ===========

The own checks all passed. Those that moved are listed below.

=====================================  ===================  ==================  ==============
check                                  2nd runs             3rd runs            limit
=====================================  ===================  ==================  ==============
top trunk to each lane clock pin       145.9 to 150.0 ps    165.2 to 168.7 ps   250 ps
top registers from the lanes' mean     -0.7 to +19.4 ps     -8.0 to +14.4 ps    20 ps
latest sink from the clock port        363.7 ps             382.5 ps            590 ps
skew across the hierarchy              30.6 ps              23.9 ps             100 ps
lane clock, latest sink and skew       219.0 and 18.1 ps    224.1 and 20.3 ps   320 and 80 ps
flat setup at SS, func                 +60.4 ps             +45.3 ps            0 ps
flat hold at FF, func and shift        +6.9 ps              +4.3 ps             0 ps
static IR drop, lane plus top          0.78 % + 1.42 %      0.78 % + 1.61 %     3 %
lane port budgets, worst entry         -63.6 ps (hold)      +12.6 ps (setup)    0 ps
=====================================  ===================  ==================  ==============

The flat timing check's budget table of these layouts had no negative
entry. Its tightest were the setup of ``msk_tag`` into lane 3 (12.6 ps of
its 265 ps budget left) and the hold of ``std_credit`` into lane 1
(12.7 ps).

3 Cause and fix
===============

The scan enable is held constant in both modes. The flow's timer gives a
constant net no slew, so the repairs never saw its tree, and setup repair
shrank its buffers for area. Sign-off times the slews of such a tree all
the same, and a BUFx2 driving twenty port block scan enables and lane 2's
``scan_en`` pin reached 309 ps at that pin against the 297 ps limit of the
lane's view. At the second runs the same tree had met the limit, and why
it did was not traced.

The tree is now repaired after the clock tree stage with the case analysis
lifted, to the top's data slew of 80 ps, and its 307 buffers and inverters
are then kept from later resizing. In the top's sign-off timing on the
rebuilt layout, the worst slew of any pin is 181 ps against 320 ps, and
the electrical check passes (``signoff run --only electrical``).

4 Open points
=============

The top's registers lie -8.0 to +14.4 ps from the lanes' mean in the clock
check, where the flow's estimate from the lane views read -8.6 to
+10.4 ps. The estimate rests on the flow's extraction and the views' tree
latency, so 5.6 ps of the 20 ps remain on the late side. The trunk to the
lane pins grew to 165.2 to 168.7 ps with the centring, up to 3.7 ps over
the 165 ps of source latency in the lane constraints. That latency enters
the lane's insertion figures only, not a timed path, and it was not
changed.
