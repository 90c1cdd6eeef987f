.. ==========================================================================
.. grade_place_1.rst : first layouts of the 1 GHz grade
.. ==========================================================================

============================
1 GHz grade: first placement
============================

1 Question
==========

The release (900 MHz) left the lane +61.2 ps and the top +79.1 ps of setup
slack at SS in its sign-off runs. A clock of 1,000 ps takes 111 ps from
every path, so the grade was expected to miss. Before any setting was
changed, both levels were placed and routed at 1,000 ps with the release's
settings, with scan flops, clock gates, the 5% OCV and the uncertainty in,
and the worst paths of each level and of flat timing were read.

All runs below are of commit 841c202's scripts, on 4 threads, from the frozen
RTL. Slacks are the flow's own at SS: ideal clocks at placement, the built
tree and extracted wires at the final stage. Flat timing is the project's
flat timing check on the flow's extraction.

2 Runs
======

==================  ======================================================  ========  ========  =====
run                 what                                                    placed    final     SLVT
==================  ======================================================  ========  ========  =====
grade_lane_relnet   the release's lane netlist (synthesized for 1,111 ps)   +54.6     not run   0%
                    placed at 1,000 ps
grade_lane_slvt     lane synthesized for 1,000 ps; repair may swap to SLVT  +37.1     +29.2     1.6%
                    from placement on
grade_lane_1        lane synthesized for 1,000 ps; release settings         +31.6     +43.8     0%
                    (LVT and RVT only)
grade_vxu_1         top synthesized for 1,000 ps against grade_lane_1's     +11.9     +15.3     0%
                    views; release settings
==================  ======================================================  ========  ========  =====

Hold at FF at the final stage: grade_lane_slvt +5.4 ps, grade_lane_1
+6.2 ps, grade_vxu_1 +8.9 ps (the release's flow read +5.3 and +9.6 ps).

3 Worst paths
=============

Lane, before (the release's netlist at 1,000 ps, placed): the EX loop,
``u_pipe.bypass_a_q`` through the EX bypass and ALU to ``u_pipe.wd_q[4]``,
+54.6 ps; then ``u_pipe.ex_width_q[1]`` to ``u_pipe.wd_rf_q[19]``, +56.5 ps.
The loops as the placement reports them: select loop +99.8 ps, EX loop
+63.6 ps. The placement's timing repair sized and buffered the paths that
1,000 ps made short; none was negative.

Lane, grade_lane_1 placed: the write data through the EX bypass into the
multiplier's first stage, ``u_pipe.wd_q[30]`` to
``u_pipe.u_mul.product_q[7][15]``, +31.6 ps, then ``u_pipe.bypass_b_q`` to
``product_q[15][15]``, +37.1 ps; select loop +75.4 ps, EX loop +63.3 ps.
Final: the multiplier's first stage from its width register,
``u_pipe.u_mul.m2_second_q`` to ``product_q[4][12]``, +43.8 ps.

Lane, grade_lane_slvt: placed +37.1 ps (``u_pipe.wd_q[33]`` to
``product_q[13][7]``), final +29.2 ps (``u_pipe.bypass_b_q`` to
``product_q[9][10]``), with 1.6% of the cells SLVT. SLVT gained 5.5 ps at
placement and ended 14.6 ps worse than grade_lane_1 after routing, because
the tree and the route then differ; it bought nothing that the grade needs.

Top, grade_vxu_1: the worst path at placement and at the final stage is the
stall counter of the AXI4-Lite block, ``u_dispatch_buffer.stall_q`` (clk)
into ``u_axi.stall_count_q[30]`` (axi_clk), +11.9 and +15.3 ps; the flow
times it with both corners in one session, where the divided clock's
latency mixes them (see 'signoff help closing'). Next is ``st_ready`` into
the port blocks' store registers (``u_port0.head_q[49]``), +18.1 ps, whose
outside delay of 555 ps does not shrink with the clock.

Flat timing of grade_lane_1 and grade_vxu_1 (``make GRADE=1ghz
flat-timing``): setup at SS +15.3 ps in the functional mode (the same AXI
stall counter path, then ``st_ready`` to ``u_port0.head_q[49]`` at
+17.8 ps), hold +15.2 ps at SS and +6.2 ps at FF (a scan shift path inside
the select of each lane, ``g_entry[13].md_q[0]`` to ``g_entry[12].md_q[0]``
SI). Every one of the 31,600 clock pins is timed in both modes, no endpoint
is unconstrained, and the four byte-offset inputs of AXI4-Lite are unread.
The per-instance lane port budget table at 1,000 ps has 272 entries, none
negative, with the release's budgets (``runs/1ghz/lane_port_budgets.rst``).

4 Decision
==========

No path of either level misses 1,000 ps with the release's settings, so no
fix was planned and no setting was changed for the grade: synthesis at the
grade's period, LVT and RVT, the same floorplan, tree and repair. SLVT stays
out of the grade (``flow/grades.mk``). The lane port budgets are kept
unchanged, since every entry is met. The grade went on to sign-off with
grade_lane_1 and grade_vxu_1 (record "1 GHz grade: sign-off").

The expectation that the release's paths would miss by up to 111 ps did not
hold. The placement's repair works each path only until it meets the clock
(the setup margin is 0), so the release's slack at 1,111 ps said little about
what the same paths can reach: at 1,000 ps the same repair closed the same
netlist with 54.6 ps in hand at placement, for 2.3% more placed cell area
(4,683.8 to 4,792.5 um2).
