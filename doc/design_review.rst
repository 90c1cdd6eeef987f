.. ==========================================================================
.. design_review.rst : review findings and their fixes
.. ==========================================================================

========================
Shendi-VXU design review
========================

1 First review
==============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding is a case
worked through the plan step by step until it failed, and the plan was fixed
for each. Section numbers in the fix column refer to the Shendi-VXU
specification.

A test named +test=NAME is a run of the top-level testbench. The status is
the outcome in the whole sign-off runs at commit a5ee8d9, which both pass.
Their bench check runs every named test on the RTL, and their gate-level
check runs it again on the synthesized and the final netlist of each level.
Their mutant checks pass as well, with 27 of 30 mutants caught in the lane
and 29 of 30 in the top, once the queue_fill run fills both issue queues.
The project's own checks (the clock check, the flat timing script, the scan
shift simulation and the mask path check on the netlists) ran on the same
layouts and all passed. The findings are listed below.

+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| item   | failing case                             | severity | fix                                    | covered by                 | status                 |
+========+==========================================+==========+========================================+============================+========================+
| DR-1   | A load writes p7 in slot t+4 and sends   | high     | Load writes are selected like ALU      | +test=dr1_load_bypass      | passes on the RTL and  |
|        | p7 in cycle t. An add reading p7         |          | micro-ops, send their tag on bus A and |                            | both netlists          |
|        | selected in t+1 to t+3 takes the old     |          | pass through the write-data register,  |                            |                        |
|        | word, because the bypass covered only    |          | which the bypass covers (section 4.2). |                            |                        |
|        | the EX and M3 outputs.                   |          |                                        |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-2   | A dependent reaches AL in the cycle its  | high     | Incoming tags are compared with buses  | +test=dr2_wakeup           | passes on the RTL and  |
|        | producer's tag is on bus A, reads the    |          | A, B and M at AL, with a 64-entry      |                            | both netlists          |
|        | bit that the producer's allocation       |          | register scoreboard and an 8-entry     |                            |                        |
|        | cleared and is never woken. A masked     |          | mask scoreboard, all ready after reset |                            |                        |
|        | micro-op that arrives after its mask     |          | (section 4.1).                         |                            |                        |
|        | broadcast hangs in the same way.         |          |                                        |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-3   | A dependent selected one cycle after its | medium   | An EX mux takes the write-data         | +test=dr3_bypass, and the  | passes on the RTL and  |
|        | producer loads its operand registers on  |          | register, and the R2 mux takes it and  | loop slacks of record      | both netlists. Loops   |
|        | the edge that loads the producer's       |          | its delayed copy. The EX loop is timed | "Lane placement with 21    | +96.3 and +96.6 ps     |
|        | result, so a mux in R2 alone passes the  |          | with the select loop (sections 3.3 and | queue entries"             | placed, at least +62.3 |
|        | old word. Multiply consumers at +3 and   |          | 3.4).                                  |                            | ps routed              |
|        | +4 fail alike.                           |          |                                        |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-4   | With each lane port registered, the path | medium   | The mask assembly loads the port block | +test=mask_bound, and the  | 6 cycles on the RTL,   |
|        | from a compare to a dependent select     |          | registers under each lane in the cycle | mask path check on the     | on both netlists and   |
|        | takes all seven allowed cycles, so a     |          | it loads the mask register, and the    | netlists                   | in the netlist check,  |
|        | register added in closure breaks the     |          | select falls at E+6 (section 5).       |                            | which passes           |
|        | limit.                                   |          |                                        |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-5   | Upright 33.6 um macros need a 40 um      | high     | Turned macros were tried first and     | record "Turned dispatch    | fallback taken. Top at |
|        | strip, which gives the top about 17%     |          | failed two routing attempts. The cause | buffer macro: routing      | 19.8% after placement  |
|        | against the required 52%, although the   |          | lies in the macro's own geometry,      | trial", floorplan check    | and 21.3% after        |
|        | macro LEF allows R90.                    |          | whose M4 supply stripes end 24 nm from | (the lane's in CI), record | routing, a listed miss |
|        |                                          |          | the pins, so no turned orientation or  | "Top placement with        |                        |
|        |                                          |          | offset routes. The fallback was taken. | upright dispatch buffer    |                        |
|        |                                          |          | The macros stand upright at the west   | macros"                    |                        |
|        |                                          |          | end of a strip of 38.07 um, and the    |                            |                        |
|        |                                          |          | top's utilization is listed as a miss  |                            |                        |
|        |                                          |          | (section 13).                          |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-6   | 270 ps of trunk and 320 ps in the lane   | medium   | The trunk gets 250 ps, the lane keeps  | own clock check of both    | met at every corner.   |
|        | use the whole 590 ps, and top registers  |          | 320 ps and the top's registers lie     | levels, flat timing        | The top's sinks lie    |
|        | balanced to the lanes' mean with 40 ps   |          | within 20 ps of the lanes' mean        | script, record "Top clock  | -0.7 to +19.4 ps from  |
|        | of skew reach 595 ps.                    |          | arrival (section 15).                  | tree against the lanes'    | the lanes' mean at SS  |
|        |                                          |          |                                        | mean arrival"              | (limit 20), and the    |
|        |                                          |          |                                        |                            | own clock check        |
|        |                                          |          |                                        |                            | passes. The flow's     |
|        |                                          |          |                                        |                            | summary from the lane  |
|        |                                          |          |                                        |                            | views reads +20.1 ps   |
|        |                                          |          |                                        |                            | at SS. Other clock     |
|        |                                          |          |                                        |                            | figures within limits  |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-7   | In functional mode the unit's scan_out   | low      | Each lane chain ends in a top scan     | flat timing script, scan   | flat timing passes,    |
|        | leaves 523 ps after its register, while  |          | flop in its port block (section 11).   | shift simulation through   | +60.4 ps setup at SS   |
|        | the lane's 40% budget lets a lane take   |          |                                        | each chain                 | and +6.9 ps hold at    |
|        | 634 ps to its own scan_out pin, so a     |          |                                        |                            | FF. Scan shift passes  |
|        | lane that passes alone fails the unit    |          |                                        |                            | through every chain of |
|        | budget.                                  |          |                                        |                            | the lane and the top   |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-8   | rst_n falls 0.5 ns into cycle k with     | medium   | A plain flop after each synchronizer   | +test=reset_core,          | passes on the RTL and  |
|        | disp_valid and disp_ready high. The      |          | gives the internal synchronous reset.  | +test=reset_axi,           | both netlists          |
|        | front end counts a transfer at edge k+1  |          | The gate on the raw reset pin first    | gate-level runs            |                        |
|        | while the unit resets on that edge and   |          | chosen for ready and valid outputs was |                            |                        |
|        | drops it, and awready stays high up to   |          | replaced by gating from the flops of   |                            |                        |
|        | 2.2 ns after aresetn falls.              |          | the reset pipeline, as in the second   |                            |                        |
|        |                                          |          | review, case 2 (section 10.2).         |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-9   | With no cmpl_credit returned for 1,000   | medium   | A dispatch buffer entry is freed only  | +test=backpressure         | passes on the RTL and  |
|        | cycles and an add offered each cycle,    |          | when its completion is sent, so at     |                            | both netlists          |
|        | about 1,000 completions less the initial |          | most 128 micro-ops are held, and each  |                            |                        |
|        | credits wait in the merge, which         |          | store up to the completion port is     |                            |                        |
|        | overflows.                               |          | sized to that bound (section 7).       |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| DR-10  | A 0.4 ns rst_n pulse resets the top two  | medium   | One reset pipeline of fixed depth      | +test=reset_core           | passes on the RTL and  |
|        | edges before the lanes, so a busy lane's |          | serves the top and the lanes, the      |                            | both netlists          |
|        | credit, completion and store slice land  |          | synchronizer stretches a reset to at   |                            |                        |
|        | in the freshly reset top, and a credit   |          | least four cycles and readies stay low |                            |                        |
|        | counter reads 21 for a 20-entry queue.   |          | until the last stage releases (section |                            |                        |
|        |                                          |          | 10).                                   |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+

2 Second review
===============

The revised plan, which adds LOAD micro-ops to the lanes and changes the port
gating in reset, was reviewed again in the same way. The two cases found are
listed below, with their status taken as in section 1.

+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| item   | failing case                             | severity | fix                                    | covered by                 | status                 |
+========+==========================================+==========+========================================+============================+========================+
| case 1 | In the plan only the load beat reached   | high     | LOAD micro-ops are dispatched to the   | +test=dr1_load_bypass,     | passes on the RTL and  |
|        | the lanes, so nothing cleared the        |          | lanes and allocate their destination   | +test=random               | both netlists          |
|        | destination's ready bit ahead of the     |          | at AL. A pending and an arrived bit    |                            |                        |
|        | beat. A reader of the loaded register    |          | per register order each LOAD against   |                            |                        |
|        | that reaches its queue first finds it    |          | its beat (section 4.2).                |                            |                        |
|        | ready and takes the old word, and        |          |                                        |                            |                        |
|        | clearing the bit when the beat arrives   |          |                                        |                            |                        |
|        | is too late for that reader.             |          |                                        |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+
| case 2 | With ready and valid gated by the raw    | medium   | The outputs are gated from the flops   | +test=reset_core,          | passes on the RTL and  |
|        | reset pin, a short rst_n pulse reopens   |          | of the reset pipeline and held low     | +test=reset_axi            | both netlists          |
|        | the gate before the internal reset has   |          | until its last stage releases. This    |                            |                        |
|        | acted, so transfers accepted in between  |          | replaces the raw-pin gate of DR-8      |                            |                        |
|        | are lost when the reset takes effect.    |          | (section 10.2).                        |                            |                        |
|        | The outputs also change at any time      |          |                                        |                            |                        |
|        | relative to clk.                         |          |                                        |                            |                        |
+--------+------------------------------------------+----------+----------------------------------------+----------------------------+------------------------+

3 Later changes
===============

Review of the plan and of the work after the second review brought two more
changes to the design. They are listed below, with their status taken as in
section 1.

+-----------+------------------------------------------+----------------------------------------+----------------------------+------------------------+
| change    | reason                                   | fix                                    | covered by                 | status                 |
+===========+==========================================+========================================+============================+========================+
| vo        | With renaming, the destination of a      | The micro-op carries the old           | +test=dr1_load_bypass,     | passes on the RTL and  |
|           | masked micro-op is a newly allocated     | destination register vo, and the       | +test=dr3_bypass,          | both netlists          |
|           | register, which holds nothing that the   | masked-off elements come from it. The  | +test=random               |                        |
|           | masked-off elements must keep. Read from | third copy reads vo, and the entry     |                            |                        |
|           | there, the third register file copy and  | waits on it like a source (sections    |                            |                        |
|           | its bypass would serve no real           | 3.3 and 4.1).                          |                            |                        |
|           | dependency.                              |                                        |                            |                        |
+-----------+------------------------------------------+----------------------------------------+----------------------------+------------------------+
| scan head | Flat timing of the assembled unit found  | A head flop in each port block starts  | flat timing script, record | scan_in 271.3 to 315.1 |
|           | each lane's scan_in pins 162.6 to 172.7  | each lane chain, so every lane scan    | "Lane port budget slack",  | ps left in flat timing |
|           | ps past the lane's 444 ps budget,        | port faces a register of its port      | scan shift simulation      |                        |
|           | because they were driven from the unit's | block (section 11).                    |                            |                        |
|           | ports with no register in between.       |                                        |                            |                        |
+-----------+------------------------------------------+----------------------------------------+----------------------------+------------------------+
