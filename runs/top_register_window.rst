.. ==========================================================================
.. top_register_window.rst : the top's registers against the lanes' mean
.. ==========================================================================

========================
Top register window
========================

1 Aim
=====

The specification holds the top's own registers within 20 ps of the lanes'
mean clock arrival at SS (section 15, the clock budget table). The first
clean build of release 2.0 (commit 4f8ef50, run clean_9; record "Release
2.0") met it at 1 GHz (-9.4 to +10.9 ps) and read it on its limit at
900 MHz, where the clock check fails:

.. code-block:: text

   lanes' mean arrival                      371.2 ps
   own sinks, earliest from mean             -4.9 ps
   own sinks, latest from mean              +20.0 ps
   own sinks, spread from mean               20.0 ps   limit   20.0
   CLOCK FAIL: own sinks, spread from mean 20.0 ps over 20.0 ps

This record gives the cause, the measure built into the top's ECO stage
and what it gave. The measure was first tried on a copy of clean_9's
routed top (run eco_probe_1) and then built into release 2.0 from a clean
checkout of 7665bcf (run clean_10; record "Release 2.0").

2 Cause
=======

The clock check of clean_9 sorts the top's own sinks by their late arrival
at SS. By the module that holds them (ps from the clock port; the lanes'
mean is 371.2 ps):

.. code-block:: text

   module               sinks  earliest   mean  latest
   u_port3                517     366.4  370.4   374.8
   u_axi                  188     367.7  370.3   371.7
   u_port2                517     370.2  373.2   377.5
   u_load_path             21     367.9  370.8   378.0
   u_port1                517     370.7  378.5   381.2
   u_completion_merge      62     374.7  380.9   386.4
   u_mask_unit            360     371.1  380.5   386.9
   u_steering             120     373.6  377.5   387.9
   u_dispatch_buffer      509     369.5  381.2   388.0
   u_port0                517     374.7  383.1   391.3

The own sinks spread over 24.9 ps, so they fit their window only if their
middle lies within about 7 ps of the lanes' mean; it lay 7.5 ps after it.
The lanes cannot come later: the trunks to their clock pins read 155.7 to
163.2 ps in that check, against the 165 ps that the lane constraints
assume for every place of the lane, and the ECO stage, which chooses the
threshold flavour of each lane pin's leaf buffer to centre the own sinks,
keeps every trunk 10 ps inside 165 ps by its own estimate, since the
sign-off extraction read them up to 10 ps later (commit 4f8ef50). All four
leaf buffers were already of the faster flavour (LVT) that it takes, so it
had nothing left to move.

The top's tree (read on the routed top of clean_9) has a root buffer and
two buffers under it, each of which carries the trunks of two lanes to
their leaf buffers and also drives two branch heads. The four heads feed
the own sinks alone, 1,095, 650, 656 and 936 of them: every own sink hangs
below exactly one head, and no lane pin does.

3 Measure
=========

The ECO stage of the top (``flow/common/eco.tcl``, own sinks' centring;
settings in ``flow/vxu/backend.tcl``) now moves the own sinks earlier
instead of the lanes later. After the lane pins' leaf flavours are chosen,
it finds the branch heads (the clock buffers that feed own sinks alone and
hang directly below a buffer that carries a lane trunk) and times every
combination of their flavours, each its own or SLVT. A swap of flavour
keeps the cell's footprint and pins, so no wire changes. Of the
combinations that keep setup at SS at least the ECO's 5 ps setup margin,
hold at FF at least the top's release 1.2 figure (+8.3 ps at 900 MHz,
+10.2 ps at 1 GHz), the lane pins within 15 ps of each other and every
trunk within its limit, it keeps the one that centres the own sinks best on
the lanes' mean. It acts only when the stage's estimate comes within 5 ps
of the 20 ps limit, because the clock check read clean_9's spread 1.8 and
2.5 ps wider on either side than the stage's estimate (-3.1 to +17.5 ps).
The specification allows SLVT for up to 25% of the cells.

The sessions that read a saved stage now also read the timing libraries of
any threshold that its cells hold, fillers, decaps and taps aside
(``flow/common/vts.tcl``), so the final stage, the top's views, the power
and the IR estimate time the SLVT heads.

4 Probe on clean_9's routed top (eco_probe_1)
=============================================

The new ECO stage was run on a copy of clean_9's routed top at 900 MHz. It
found the four heads and kept three of them as SLVT:

.. code-block:: text

   own sinks from mean, tree         -3.1 to   +17.5 ps (acts over 15.0)
   own branch heads                     4
   head clkbuf_2_0_0_clk          BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   head clkbuf_2_1_0_clk          BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   head clkbuf_2_2_0_clk          BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   own sinks from mean, after tree    -9.0 to   +11.6 ps
   setup WNS, before swaps           12.7 ps
   hold WNS, after swaps             10.6 ps

Since no wire changed, the sign-off parasitics of clean_9 still describe
that layout. The project's clock check and flat timing were run on clean_9's
sign-off netlist with the same three cells swapped and its sign-off
parasitics (the lane's as in clean_9):

.. code-block:: text

   figure                               clean_9          eco_probe_1
   own sinks from the lanes' mean       -4.9 to +20.0    -10.3 to +13.5 ps
   trunks to the lane clock pins        155.7 to 163.2   155.7 to 163.3 ps
   latest sink from the clock port      391.3            385.1 ps
   skew across the hierarchy            34.8             28.5 ps
   flat setup at SS, func               +55.4            +55.4 ps
   flat hold at SS and FF               +30.5, +10.3     +30.5, +10.3 ps
   lane port budgets                    272 of 272 met   272 of 272 met
   worst budget entry                   +17.4            +15.9 ps (done_valid, u_lane0, setup)

The lane outputs into the top's port blocks lose setup slack as the port
blocks' clock comes earlier; the worst entry of the budget table moved from
a hold entry to the setup entry of done_valid into u_port0.

At 1 GHz the stage's estimate of clean_9_1ghz's top is -8.9 to +11.8 ps,
under the 15 ps at which the step acts, and the ECO stage wrote a DEF byte
for byte the same as clean_9_1ghz's.

5 Result in release 2.0
=======================

Release 2.0 was rebuilt from a clean checkout of 7665bcf (run clean_10;
record "Release 2.0"). Every stage before the top's ECO gave the same
databases as clean_9 (the lane's final DEF and the top's placed DEF byte
for byte), and the ECO stage made the probe's choice. The 900 MHz clock
check now passes:

.. code-block:: text

   lanes' mean arrival                      371.3 ps
   own sinks, earliest from mean            -10.3 ps
   own sinks, latest from mean              +13.5 ps
   own sinks, spread from mean               13.5 ps   limit   20.0
   latest sink                              385.1 ps   limit  590.0
   skew across the hierarchy                 28.5 ps   limit  100.0
   CLOCK PASS (slow)

By module (ps from the clock port):

.. code-block:: text

   module               sinks  earliest   mean  latest
   u_rst_sync               4     361.0  361.1   361.1
   u_axi                  188     367.7  370.3   371.7
   u_load_path             21     361.5  364.5   372.3
   u_port2                517     365.7  369.7   373.5
   u_port3                517     366.4  370.4   374.8
   u_port1                517     364.3  372.8   375.6
   u_completion_merge      62     368.2  374.4   380.0
   u_mask_unit            360     364.7  374.3   380.6
   u_steering             120     367.2  371.0   381.4
   u_dispatch_buffer      509     363.0  374.7   381.5
   u_port0                517     368.2  376.7   384.8

u_axi and u_port3 hang below the head that stayed LVT. Against clean_9,
the sign-off command read the top's setup slack at SS at +69.7 ps (was
+67.3), hold at FF +10.3 ps (unchanged) and the unit's power at 129.255 mW
(was 129.252; the top's own 7.007 against 7.004 mW); flat timing read
setup +55.4 ps and hold +10.3 ps at FF as before, and every entry of the
lane port budget table is met (worst +15.9 ps, done_valid into u_port0 at
u_lane0). The SLVT share is three cells of 17,059.

At 1 GHz the ECO stage's estimate of the top's registers, -8.9 to +11.8
ps from the lanes' mean, is under the step's 15 ps trigger, so the step
changed nothing: the final DEFs of both levels of run clean_10_1ghz are
byte-identical to those of clean_9_1ghz, and the clock check reads the
window at -9.4 to +10.9 ps as before.

6 Attempts
==========

This is the second attempt at the window in release 2.0. The first, the
ECO stage's trunk margin (commit 4f8ef50), kept the trunks within 165 ps
and left the window on its limit. The second, this measure, acts on the
own tree. The probe shows the flow's estimate and the clock check moving
together by 6 to 6.5 ps; no other setting was tried.
