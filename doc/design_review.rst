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

The findings are listed below. A test named +test=NAME is a run of the
top-level testbench. The status reads planned where the test or run is not
yet in the repository.

+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| item   | failing case                             | severity | fix                                  | covered by               | status    |
+========+==========================================+==========+======================================+==========================+===========+
| DR-1   | A load writes p7 in slot t+4 and sends   | high     | Load writes are selected like ALU    | +test=dr1_load_bypass    | planned   |
|        | p7 in cycle t. An add reading p7         |          | micro-ops, send their tag on bus A   |                          |           |
|        | selected in t+1 to t+3 takes the old     |          | and pass through the write-data      |                          |           |
|        | word, because the bypass covered only    |          | register, which the bypass covers    |                          |           |
|        | the EX and M3 outputs.                   |          | (section 4.2).                       |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-2   | A dependent reaches AL in the cycle its  | high     | Incoming tags are compared with      | +test=dr2_wakeup         | planned   |
|        | producer's tag is on bus A, reads the    |          | buses A, B and M at AL, with a       |                          |           |
|        | bit that the producer's allocation       |          | 64-entry register scoreboard and an  |                          |           |
|        | cleared and is never woken. A masked     |          | 8-entry mask scoreboard, all ready   |                          |           |
|        | micro-op that arrives after its mask     |          | after reset (section 4.1).           |                          |           |
|        | broadcast hangs in the same way.         |          |                                      |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-3   | A dependent selected one cycle after its | medium   | An EX mux takes the write-data       | +test=dr3_bypass, and    | planned   |
|        | producer loads its operand registers on  |          | register, and the R2 mux takes it    | the loop slack in the    |           |
|        | the edge that loads the producer's       |          | and its delayed copy. The EX loop is | first placement run      |           |
|        | result, so a mux in R2 alone passes the  |          | timed with the select loop (sections | record in runs/          |           |
|        | old word. Multiply consumers at +3 and   |          | 3.3 and 3.4).                        |                          |           |
|        | +4 fail alike.                           |          |                                      |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-4   | With each lane port registered, the path | medium   | The mask assembly loads the port     | +test=mask_bound,        | planned   |
|        | from a compare to a dependent select     |          | block registers under each lane in   | repeated on the netlists |           |
|        | takes all seven allowed cycles, so a     |          | the cycle it loads the mask          |                          |           |
|        | register added in closure breaks the     |          | register, and the select falls at    |                          |           |
|        | limit.                                   |          | E+6 (section 5).                     |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-5   | Upright 33.6 um macros need a 40 um      | high     | Rotated dispatch buffer macros flush | floorplan check in CI    | planned   |
|        | strip, which gives the top about 17%     |          | with the strip's south edge at its   | (flow/check_floorplan),  |           |
|        | against the required 52%, although the   |          | west end, a strip of about 17.5 um   | first top placement run  |           |
|        | macro LEF allows R90.                    |          | and the top's utilization taken over | record in runs/          |           |
|        |                                          |          | the strip. Upright macros are the    |                          |           |
|        |                                          |          | fallback after three failed attempts |                          |           |
|        |                                          |          | (section 13).                        |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-6   | 270 ps of trunk and 320 ps in the lane   | medium   | The trunk gets 250 ps, the lane      | flat timing script       | not yet   |
|        | use the whole 590 ps, and top registers  |          | keeps 320 ps and the top's registers |                          | written   |
|        | balanced to the lanes' mean with 40 ps   |          | lie within 20 ps of the lanes' mean  |                          |           |
|        | of skew reach 595 ps.                    |          | arrival (section 15).                |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-7   | In functional mode the unit's scan_out   | low      | Each lane chain ends in a top scan   | flat timing script, scan | not yet   |
|        | leaves 523 ps after its register, while  |          | flop in its port block (section 11). | shift simulation through | written   |
|        | the lane's 40% budget lets a lane take   |          |                                      | each chain               |           |
|        | 634 ps to its own scan_out pin, so a     |          |                                      |                          |           |
|        | lane that passes alone fails the unit    |          |                                      |                          |           |
|        | budget.                                  |          |                                      |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-8   | rst_n falls 0.5 ns into cycle k with     | medium   | A plain flop after each synchronizer | +test=reset_core,        | planned   |
|        | disp_valid and disp_ready high. The      |          | gives the internal synchronous       | +test=reset_axi,         |           |
|        | front end counts a transfer at edge k+1  |          | reset. The raw-pin gate first chosen | gate-level runs at SS    |           |
|        | while the unit resets on that edge and   |          | for ready and valid outputs was      | and FF timing            |           |
|        | drops it, and awready stays high up to   |          | replaced by the fix of case 2 below  |                          |           |
|        | 2.2 ns after aresetn falls.              |          | (section 10).                        |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-9   | With no cmpl_credit returned for 1,000   | medium   | A dispatch buffer entry is freed     | +test=backpressure       | planned   |
|        | cycles and an add offered each cycle,    |          | only when its completion is sent, so |                          |           |
|        | about 1,000 completions less the initial |          | at most 128 micro-ops are held, and  |                          |           |
|        | credits wait in the merge, which         |          | each store up to the completion port |                          |           |
|        | overflows.                               |          | is sized to that bound (section 7).  |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| DR-10  | A 0.4 ns rst_n pulse resets the top two  | medium   | One reset pipeline of fixed depth    | +test=reset_core         | planned   |
|        | edges before the lanes, so a busy lane's |          | serves the top and the lanes, the    |                          |           |
|        | credit, completion and store slice land  |          | synchronizer stretches a reset to at |                          |           |
|        | in the freshly reset top, and a credit   |          | least four cycles and readies stay   |                          |           |
|        | counter reads 21 for a 20-entry queue.   |          | low until the last stage releases    |                          |           |
|        |                                          |          | (section 10).                        |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+

2 Second review
===============

The revised plan, which adds LOAD micro-ops to the lanes and changes the port
gating in reset, was reviewed again in the same way. The two cases found are
listed below.

+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| item   | failing case                             | severity | fix                                  | covered by               | status    |
+========+==========================================+==========+======================================+==========================+===========+
| case 1 | In the plan only the load beat reached   | high     | LOAD micro-ops are dispatched to the | +test=dr1_load_bypass,   | planned   |
|        | the lanes, so nothing cleared the        |          | lanes and allocate their destination | +test=random             |           |
|        | destination's ready bit ahead of the     |          | at AL. A pending and an arrived bit  |                          |           |
|        | beat. A reader of the loaded register    |          | per register order each LOAD against |                          |           |
|        | that reaches its queue first finds it    |          | its beat (section 4.2).              |                          |           |
|        | ready and takes the old word, and        |          |                                      |                          |           |
|        | clearing the bit when the beat arrives   |          |                                      |                          |           |
|        | is too late for that reader.             |          |                                      |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
| case 2 | With ready and valid gated by the raw    | medium   | The outputs are gated from the flops | +test=reset_core,        | planned   |
|        | reset pin, a short rst_n pulse reopens   |          | of the reset pipeline and held low   | +test=reset_axi          |           |
|        | the gate before the internal reset has   |          | until its last stage releases. This  |                          |           |
|        | acted, so transfers accepted in between  |          | replaces the raw-pin gate of DR-8    |                          |           |
|        | are lost when the reset takes effect.    |          | (section 10.2).                      |                          |           |
|        | The outputs also change at any time      |          |                                      |                          |           |
|        | relative to clk.                         |          |                                      |                          |           |
+--------+------------------------------------------+----------+--------------------------------------+--------------------------+-----------+
