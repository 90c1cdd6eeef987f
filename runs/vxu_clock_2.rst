.. ==========================================================================
.. vxu_clock_2.rst : centring the top's registers on the lanes' mean
.. ==========================================================================

=====================================================
Top registers centred on the lanes' mean arrival
=====================================================

1 Run
=====

The top's own registers and macro clock pins must arrive within 20 ps of
the lanes' mean arrival. In the whole sign-off runs at commit a5ee8d9 they
lay -0.7 to +19.4 ps from it at SS (clock check), 0.6 ps inside the limit.
The top was rebuilt on the lane closed with its rebudgeted constraint set,
several times, with ``make final-vxu`` at ``THREADS=3`` or ``4`` and
``FLOW_THREADS=8``. Each figure below is the flow's final summary at SS,
which counts each lane's tree from its timing view. At commit a5ee8d9 it
read -1.0 to +20.1 ps where the clock check read -0.7 to +19.4 ps.

2 Cause
=======

The tree builder takes each lane as one sink at its latest register, about
10 ps after the lanes' mean, and lines the top's latest registers up with
it. On the new lane views the top's registers came out at +7.0 to
+22.4 ps, over the limit. The builder's estimate of the lane pins'
arrival also differs from the extracted one by up to 10 ps either way, so
a tree that is centred at the clock tree stage is not centred after
routing.

3 Attempts
==========

Each attempt and its result are listed below.

======================================  ========================  ===========================
change                                  own sinks from the mean   other result
======================================  ========================  ===========================
none (new lane views)                   +7.0 to +22.4 ps          over the limit
BUFx4 in front of each lane clock pin   -32.3 to -15.2 ps         the buffer adds 34 ps
10 ps latency on each lane clock pin,   -6.5 to +8.9 ps at the    global route overflowed
built as skew                           tree stage                (GRT-0232)
15 ps, built as skew                    -18.3 to +7.0 ps          routed
10 ps, repair by tables alone           -9.1 to +11.9 ps          micro-op bit into lane 0
                                                                  over its budget (274.3 of
                                                                  270 ps)
10 ps, top nets held to 80 ps slew      -2.4 to +16.6 ps          port budgets met
17 ps, top nets held to 80 ps slew      -25.9 to -2.4 ps          over the limit
10 ps, 80 ps slew, leaf flavour ECO     -8.6 to +10.4 ps          kept
======================================  ========================  ===========================

The global route of the 10 ps attempt overflowed because the repair on
global routes buffered 3,352 nets into and over the lanes against
crosstalk (``Found 2008 net(s) into or over blocks that need sharper
edges``, ``Inserted 3639 buffers``), which no limit asks for. That repair
now times by the tables alone, as sign-off does (``tools/flow_hook.tcl``).
The slew limit that followed is described in record "Lane port rebudget".

The response of the built tree to the requested latency is not smooth,
because each request builds a different tree, so the latency request alone
could not centre the registers after routing.

4 Fix
=====

Each lane clock pin is driven by a leaf buffer of its own. A new stage on
the routed database (``flow/common/eco.tcl``) times every combination of
LVT and RVT flavours of the four leaf buffers at SS on the extracted wires,
and keeps the one that centres the top's own sinks best on the lanes' mean
while the lane pins stay within 15 ps of each other (the specification
allows 20). A flavour swap keeps the cell's footprint and pins, so no wire
changes. The stage's lines in the rebuilt top read as follows.

.. code-block:: text

   own sinks from mean, before       -2.4 to   +16.6 ps
   partition pin spread, before      12.1 ps
   leaf of u_lane0                BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R
   leaf of u_lane1                BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   leaf of u_lane2                BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   leaf of u_lane3                BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   own sinks from mean, after        -8.6 to   +10.4 ps
   partition pin spread, after        2.2 ps

At TT and FF the top's registers lie -6.8 to +8.4 ps and -7.8 to +6.2 ps
from the lanes' mean. Setup at SS (+73.1 ps) and hold at FF (+10.3 ps) of
the top did not change.

5 Not checked here
==================

The figures of this record are the flow's estimates from the lane views.
The clock check on the extracted layouts of both levels is reported with
the whole sign-off runs.
