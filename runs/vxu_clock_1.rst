.. ==========================================================================
.. vxu_clock_1.rst : top clock tree centred on the lanes' mean
.. ==========================================================================

===================================================
Top clock tree against the lanes' mean arrival
===================================================

1 Run
=====

The top's own registers and macro clock pins must arrive within 20 ps of
the lanes' mean arrival at the slow corner. The final top missed that by
1.8 ps, while every other clock budget and all timing passed. The top was
taken through ``final-vxu`` before and after the change with ``THREADS=3``
and ``FLOW_THREADS=8``, on the same synthesized netlist and lane views, and
was judged by ``make check-clock-vxu``. The lane had been rebuilt from its
new power grid in the run before, so both runs use the same lane.

The inputs of the run after the change are identified below by the first
12 digits of their SHA-256 sums.

=====================================  ==============
file                                   sha256
=====================================  ==============
flow/vxu/backend.tcl                   5d8e712fc833
build/vxu/synth/vxu.v                  8e0774ceef21
constraints/vxu_func.sdc               c4a4b0e12efd
build/lane/views/vxu_lane_slow.lib     1c825f5f35eb
build/lane/views/vxu_lane_typ.lib      a2303562dc48
build/lane/views/vxu_lane_fast.lib     e10b000f063a
build/vxu/final/vxu.def (result)       0208992ed126
=====================================  ==============

2 Cause
=======

The tree builder takes each lane as a single sink at its latest register,
which is the view's ``max_clock_tree_path`` at the pin's slew. The lane's
own tree spreads its registers over 19 ps, so its mean arrival lies about
10 ps before that sink. With the skew bound at 40 ps the builder left the
lane pins early, with the lanes' latest registers 12.5 ps before the top's
latest, and the top's registers then sat after the lanes' mean by 1.9 to
21.8 ps. The check's lines of the run before read as follows.

.. code-block:: text

   u_lane0 trunk to clk pin                 119.3 ps   limit  250.0
   lanes' mean arrival                      320.2 ps
   own sinks, earliest from mean             +1.9 ps
   own sinks, latest from mean              +21.8 ps
   CLOCK FAIL: own sinks, spread from mean 21.8 ps over 20.0 ps

3 Fix
=====

The top's skew bound (``clock_max_skew`` in the top's back-end settings)
is now 20 ps. Under that bound the builder holds the lanes' latest
registers to the top's latest, which puts the lane pins about 28 ps later
and the top's registers 14 ps later, so the top's registers now straddle
the lanes' mean. The lane's settings and every other stage are unchanged.

Two other remedies were tried on the placed top before that, with the tree
stage alone. A buffer after the tree on the net into each lane's clk pin
moved the pins by 27.7 ps at the slow corner and by 11 to 13 ps at the fast
one, which would have put the top's registers up to 26 ps before the mean.
Resizing the leaf buffer that drives each pin to BUFx2 moved the pins by 17
to 19 ps at the slow corner and by 3 ps at the fast one, and left lane 2,
whose driver is a BUFx4 already, where it was. Bounds of 30 and 55 ps gave
the same tree as 40 ps, and 10 ps the same as 20 ps.

4 Results
=========

The clock figures of the project's check are listed below, at the slow
corner, in ps from the clk port.

=====================================  ===============  ===============  ===========
figure                                 before           after            limit
=====================================  ===============  ===============  ===========
lane trunk to clk pin                  117.4 to 119.3   144.2 to 148.3   250
lanes' mean arrival                    320.2            344.1
own sinks from the lanes' mean         +1.9 to +21.8    -7.7 to +12.3    20 either way
latest sink                            342.0            356.4            590
skew across the hierarchy              32.9             23.8             100
verdict                                fail             pass
=====================================  ===============  ===============  ===========

The check passes at the typical and fast corners as well, where it only
reports (own sinks -5.5 to +10.2 ps and -5.8 to +9.0 ps). The flow's stage
report, which takes the lanes from their views, reads as follows for the
final layout.

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
own sinks from the mean, SS            +3.6 to +22.2    -5.5 to +13.3
own sinks from the mean, TT            +3.5 to +20.7    -4.2 to +10.9
own sinks from the mean, FF            +1.3 to +20.4    -4.8 to +9.0
setup WNS at SS                        +81.3 ps         +91.2 ps
hold WNS at SS, TT, FF                 +29.4, +16.9,    +13.5, +6.2,
                                       +8.3 ps          +0.8 ps
clock pin slew, worst corner           60.6 ps          55.7 ps
router violations                      0                0
global route over full capacity        0                0
standard cells                         15,144           14,863
cell area                              2,286.6 um2      2,257.8 um2
=====================================  ===============  ===============

The run after the change was repeated and gave the same figures at every
stage.

5 Open points
=============

The builder still takes each lane at its latest register. The top's
registers fall on the lanes' mean only because the lane's own skew (19 ps)
is close to the top's spread (20 ps), and a change to either will move
them. The margin is 7.7 ps on the early side and 12.3 ps on the late side
at the slow corner. Hold at the fast corner fell to +0.8 ps, on the input
path from ``scan_in[17]`` to a scan input of the steering read-ahead. Why
that path lost 7.5 ps was not traced. The flow's hold margin of 2 ps held
at repair but not after extraction. Sign-off's slack and clocks checks
were not run on this layout, because other sign-off runs held the machine
for the whole time given.
