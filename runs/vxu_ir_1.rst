.. ==========================================================================
.. vxu_ir_1.rst : static IR drop of both levels, cause and grid fix
.. ==========================================================================

===================================================
Static IR drop of the top and the lane
===================================================

1 Run
=====

The static IR drop was measured with the sign-off's ``power`` and ``ir``
checks alone, on the final layouts, with ideal supplies on each level's
supply pins (M9 straps at the top, M6 straps in the lane). The limits are
2.0 % of 0.7 V (14.0 mV) in the top and 1.0 % (7.0 mV) in the lane, the
shares of the 3 % given in the Shendi-VXU implementation plan, section 7.
After the change, both levels were rebuilt from the floorplan with
``THREADS=6`` and ``FLOW_THREADS=6`` and measured again. The top's
synthesis ran again as well, because it reads the lane's slow view.

The runs behind the figures are listed below.

=====================================  ==========================================
run                                    what it measured
=====================================  ==========================================
``build/signoff/vxu-p1``               top before, grid of the record "Top clock tree, routing and GDS"
``build/e4/so-lane-0``                 lane before, layout of the record "Lane clock tree, routing and views"
``build/signoff/lane``                 lane after, whole lane run on the new layout
``build/e4/so-vxu-1``                  top after, ``--only power,ir``
``build/e4/so-vxu-slack``              top after, ``--only slack``
``build/e4/so-vxu-route``              top after, ``--only grid,routing``
``build/e4/so-vxu-drc``                top after, ``--only drc``
=====================================  ==========================================

The inputs of the runs after the change are identified below by the first
12 digits of their SHA-256 sums.

=====================================  ==============
file                                   sha256
=====================================  ==============
flow/vxu/pdn.tcl                       fb4f5a56fdca
flow/vxu/settings.tcl                  b32d6bfb1d6b
flow/lane/pdn.tcl                      e94fa10d97d6
flow/lane/settings.tcl                 1311156ae4a7
build/lane/synth/vxu_lane.v            170cacecd84b
build/vxu/synth/vxu.v                  8e0774ceef21
build/lane/final/vxu_lane.def          2febafb6b72b
build/vxu/final/vxu.def                c1f117c3ceb5
=====================================  ==============

2 Causes
========

In the top, the worst points lay on single rail pairs in the dispatch and
steering bands, while the rows beside them read 5.5 to 12.1 mV. The
clock tree places its leaf buffers along one rail pair in each band, twelve
BUFx8 and BUFx12 in 13 um of the dispatch band (225 uW on one VSS rail) and
seven BUFx12 on one VDD rail of the steering band. The strip's M5 straps
stood every 10.8 um for each net, so a 12.96 um band held one strap of each
net. In the dispatch band the second VSS strap fell into the macro's pin
channel, which has no rows, and the band's VSS rails were fed from one end
over 10 um of 0.018 um rail (28 ohm a micron for M1 and M2 together). The
report lines of the run before read as follows.

.. code-block:: text

   drop/VDD  3.5443 % (at most 2), 24.8 mV at clkbuf_leaf_31_clk (51.894, 30.24)
   drop/VSS  5.5703 % (at most 2), 39 mV at _11799_ (16.524, 28.35)

The second contribution was the dispatch buffer macros, 4.86 mW (6.9 mA)
each, which read 10.5 mV on VSS and up to 15.0 mV on VDD at their own pins.
Their current rose on M7 for up to 16 um to an M8 strap, since M8 and M9
stood every 21.6 um for each net and only two M8 straps of each net crossed
the strip.

In the lane, the three register file macros were the only points over the
limit (8.85 mV on VDD, 7.94 mV on VSS), and every cell read 2.7 mV or less.
Each macro draws 6.9 mA through the two M5 straps of each net that the cell
grid lays over it, and each strap carries its half up to 4.32 um to an M6
strap.

3 Fix
=====

The top's M5 straps now stand every 4.32 um for each net, which puts every
cell within 2.16 um of a strap of its net. The pin channels beside the
macros, which hold no rows, get no M5 straps, so their tracks stay free for
the wires down to the macro pins. M8 and M9 stand every 10.8 um for each
net. The M7 straps, the M6 straps and the macro grid are unchanged.

The rows over the macros keep two straps in every 10.8 um. Every wire that
crosses the west end of the strip runs on M2 and M4 in those rows, and with
dense straps there the global route stopped, since more nets had to cross
x = 67.3 um than it counted tracks for. The attempts are listed below. Each
had M8 and M9 at 10.8 um and no M5 straps in the pin channels, and names
only what else differed from the grid before. The count of nets varied with
the placement and repair of each run, while the tracks stayed near 866.

=========================================================  ==================================
grid                                                       outcome
=========================================================  ==================================
M5 4.32 um, M7 5.4 um, macro M5 2.16 um                    2 tracks over full capacity
M5 5.4 um, M7 5.4 um, macro M5 2.16 um                     2 tracks over full capacity,
                                                           over the low copy
M5 4.32 um, M7 5.4 um, macro M5 0.216 um wide              912 nets against 868 tracks
M5 4.32 um, M7 5.4 um                                      909 nets against 866 tracks
M5 4.32 um, macro M5 2.16 um                               921 nets against 867 tracks
M5 5.4 um                                                  1,023 nets against 865 tracks
                                                           after repair
macro grid widened over the dispatch and steering bands    not built, a macro grid may not
                                                           overlap rows
nothing else                                               routed, 0 violations
M5 4.32 um, 10.8 um over the macros                        routed, 0 violations (kept)
=========================================================  ==================================

The lane's macro grid now lays its own M5 straps over each register file
macro, every 2.16 um for each net, joined to the macro's M4 stripes and to
the lane's M6 straps. That halves the current of every strap and every via
over the macro. The cell grid, the supply pins and the lane's abstract are
unchanged.

4 Results
=========

The drops before and after are listed below. The top's run after the change
counts each lane at the 28.56 mW of the lane's own run, 142.1 mW in all,
where the run before counted the lanes at nothing (27.8 mW).

==========  =====  ================================  ================================
level       net    before                            after
==========  =====  ================================  ================================
top         VDD    3.544 % (24.8 mV), leaf buffer    1.435 % (10.0 mV), port block 0
                   in the steering band              register over the scalar copy
top         VSS    5.570 % (39.0 mV), dispatch band  1.033 % (7.2 mV), low copy
lane        VDD    1.264 % (8.85 mV), copy C         0.749 % (5.24 mV), copy A
lane        VSS    1.134 % (7.94 mV), copy A         0.776 % (5.43 mV), copy B
==========  =====  ================================  ================================

Both levels now pass their limits. The worst point of the top has moved to
the rows over the scalar copy, where the straps stay sparse. The lanes' own
nodes read 7.5 to 8.2 mV on VDD and 2.9 to 6.8 mV on VSS in the top's run, so the
two levels add to at most 13.4 mV (1.9 %) at a lane's register file.

The layout and timing figures of the flow are listed below (slow corner
unless stated).

=====================================  ================  ================
figure                                 before            after
=====================================  ================  ================
top, router violations                 0                 0
top, global route over full capacity   0                 0
top, setup WNS                         +108.5 ps         +92.5 ps
top, hold WNS, SS, TT, FF              +20.5, +14.5,     +28.7, +17.5,
                                       +6.9 ps           +9.2 ps
top, sign-off setup, hold              +102.0, +7.1 ps   +98.7, +8.6 ps
top, cell area                         2,241.2 um2       2,310.8 um2
lane, router violations                0                 0
lane, setup WNS                        +57.5 ps          +52.3 ps
lane, hold WNS, FF                     +7.2 ps           +7.0 ps
lane, sign-off setup, FF hold          +69.2, +7.0 ps    +62.3, +6.9 ps
=====================================  ================  ================

5 Open points
=============

The sources are the whole length of every M9 strap, as for a block whose
supply pins the chip's grid feeds. No bump map was given for the unit, and
the drop with feed points at bumps was not measured. The top was not
measured with the old grid and the lanes' power, so the before and after
columns of the top differ in load as well as in grid. The lane's VDD nodes
read higher than its VSS nodes in the top (8.2 against 2.9 mV), which was
not traced. Current density was not judged. Of the sign-off checks, power,
ir, slack, grid, routing and drc ran on the new top and passed, the deck on
128 of the die's 640 windows. Its lvs and antenna checks are still to run.
The lane's whole run passed grid, routing, drc and lvs on the new lane. The top was routed against the lane's new abstract and slow
view, while the lane's typical and fast views were written again only after
the top's route. The top's sign-off slack above was taken with the new
views.
