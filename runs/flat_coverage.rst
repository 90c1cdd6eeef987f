.. ==========================================================================
.. flat_coverage.rst : timing coverage of the flat timing check
.. ==========================================================================

============================
Flat timing: timing coverage
============================

1 Cause
=======

The flat timing check reported slack only. A register that no clock edge
reaches, or an endpoint that no constraint reaches, is left out of every
slack figure, so the check could pass while part of the unit went untimed.
Two ways to lose registers are known for this timer and kit. A clock gate
whose enable the mode holds constant may pass no edge, and scan shift holds
``scan_en``, which is the test enable of every clock gate, at 1. The lane's
timing views could also carry the slow corner's delays into the fast view
when several corners are loaded in one session, which hides hold misses at
the top.

2 Change
========

From this commit ``checks/flat_timing.tcl`` fails when any register or
macro clock pin has no late or early clock arrival, when the timer's own
setup check lists unclocked pins, combinational loops or generated clocks
without a source, and on any unconstrained endpoint except an input port
that no pin reads. The four AXI4-Lite byte-offset inputs
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``) are such ports, because the
registers are word addressed, and are counted in the summary.

``make flat-coverage-demo`` runs the check on a damaged copy of the
functional constraints, in which the clock gate of the low dispatch buffer
copy is held shut by case analysis on its enable and test enable and
``disp_ready`` loses its output budget. It was seen to fail as it must:

.. code-block:: text

   FLAT TIMING FAIL (func, slow): 3 clock pins without clock, first
   u_dispatch_buffer.u_uop_low.u_macro/rclk; timer setup check: 1 unclocked
   register/latch pin; 81 unconstrained endpoints, first disp_ready
   FLAT TIMING PASS (shift, slow)

3 Results
=========

On the layouts of the whole sign-off runs in the working tree of commit
7256b2a (runs record_2_lane and record_2_vxu in the table of runs), whose
design files are those of 27188f7, every session passes. The figures are
listed below.

===================================  ========  ========  ========  ========
figure                               SS func   SS shift  FF func   FF shift
===================================  ========  ========  ========  ========
register and macro clock pins        31,600    31,600    31,600    31,600
of them without clock arrival        0         0         0         0
unconstrained endpoints              0         0         0         0
unread inputs                        4         4         4         4
setup WNS, ps                        +60.0     +5,463.6  not run   not run
hold WNS, ps                         +18.6     +18.6     +5.5      +5.5
===================================  ========  ========  ========  ========

In shift mode every register behind a clock gate carries its clock, so this
timer passes the edge of a gate whose test enable is held at 1, and the
earlier shift figures counted every register. The slack figures are
unchanged. Setup is judged at SS alone.

The lane's timing views were read as well. Each corner's view is written in
a session of its own from constraints without a driving cell (section 12.3
of the Shendi-VXU specification), and the clock-to-output tables differ by
corner as they should, for example 323.9 to 622.6 ps at SS, 233.2 to 418.6
ps at TT and 181.1 to 305.6 ps at FF for the same arc.

4 Not checked
=============

The lane alone is not run through this check, since its own sign-off run
times it. The coverage of the flow's stage reports, which time with SS and
FF loaded in one session, was not measured. One hazard of such a session was
read once on the final top: a divided clock can take the slow corner's
latency up to its divider at the fast corner too. The AXI4-Lite clock,
generated at its clock gate's output, arrives there at 138.9 ps and at the
register ``u_axi.aw_held_q`` at 157.0 ps at FF in both the two-corner and a
fast-only session, and the hold slack into that register is 17.1 and
17.3 ps.
