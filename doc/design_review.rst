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

4 Review of the power plan
==========================

The plan of release 2.0 (specification, section 18) was reviewed before
its RTL was written, by a reviewer who had no part in it and was given
only the specification with the plan and the interface reference. The
reviewer worked these cases through the plan: a gated register read in
the first cycle after each reset and after scan shift, the new enables at
the 1 GHz period, the new gates in the clock paths of the registers that
face lane ports and of the top's registers, a control output unknown after
reset, the scan shift through every chain, the second pass of a 32-bit
multiply, back-to-back stores, a mask broadcast after reset and a
multiply right after an add. The faults found are listed below, with the
fix made to the plan and, where the builds changed the measure again, what
the release holds. The status is that of the release build of release 2.0
(record "Release 2.0").

+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| item     | failing case                             | severity | fix                                    | covered by                 | status                   |
+==========+==========================================+==========+========================================+============================+==========================+
| PR-1     | At 1 GHz the load data interface leaves  | high     | The gate stays only if its enable      | top sign-off and flat      | closed: the registers    |
|          | 412 ps inside the unit, and P6's enable  |          | meets setup at SS with at least 15 ps  | timing, both grades        | take the AND; setup and  |
|          | runs from ld_valid through ld_ready to   |          | after the tree in both grades;         |                            | hold met in both grades' |
|          | four gates under lanes up to 290 um      |          | otherwise ld_preg and ld_data are      |                            | sign-off                 |
|          | apart, whose clocks arrive ahead of      |          | ANDed with the beat taken in front of  |                            |                          |
|          | their flops. The plan gave no slack for  |          | the registers. The gate was built, and |                            |                          |
|          | it, and the hold of ld_data into the     |          | it was dropped for the top's tree      |                            |                          |
|          | gated registers at FF was already the    |          | (PR-7), so the registers take the AND  |                            |                          |
|          | top's closest.                           |          | (section 18.1, P6).                    |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-2     | P7's enable included a refill of the     | high     | The enable became a slice from the     | RTL of the release         | closed: no FIFO gate in  |
|          | head from the ring, which takes          |          | lane's register, slices held in the    |                            | the release              |
|          | st_ready, an input with 412 ps inside    |          | ring, or reset, all of them registers, |                            |                          |
|          | the unit at 1 GHz, while the plan said   |          | with the refill multiplexer behind the |                            |                          |
|          | that every enable but P6's came from     |          | gate. The FIFO gates were then dropped |                            |                          |
|          | registers.                               |          | for the top's tree (PR-7, section      |                            |                          |
|          |                                          |          | 18.1).                                 |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-3     | P4 gates the lane's std_data flops,      | medium   | Section 18.2 named both banks. Gated,  | top sign-off and per-      | closed: no store data    |
|          | which face a lane port, but the plan     |          | the lane's std_data flops came 6 ps    | instance budget table,     | gate in the release      |
|          | said that only P6 gated registers facing |          | after the lane's mean arrival and the  | both grades                |                          |
|          | a lane port, so the store output budgets |          | top's setup on std_data fell to +5.5   |                            |                          |
|          | (225 ps and -60 ps) were not to be       |          | ps, so P4 was dropped (section 18.1).  |                            |                          |
|          | judged again.                            |          |                                        |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-4     | The M1 to M3 ride-along registers have   | medium   | None needed: release 1.3 already loads | four-state simulation of   | closed: four-state       |
|          | no reset. If they loaded every cycle in  |          | them only on a multiply, through a     | RTL and netlists           | simulation passes on the |
|          | release 1.3 and only on a multiply after |          | multiplexer in front of the data pin,  |                            | RTL and on the netlists  |
|          | P2, they would stay unknown on an add-   |          | and P2 keeps that condition as the     |                            | of both grades           |
|          | only run and could make done_valid       |          | gate's enable. Section 18.1 now says   |                            |                          |
|          | unknown in the four-state simulation.    |          | that every gate keeps release 1.3's    |                            |                          |
|          |                                          |          | load condition.                        |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-5     | The enables of P2 were not defined for   | medium   | Section 18.1 gives each enable as      | +test=random,              | closed: bench and        |
|          | the second pass of a 32-bit multiply.    |          | release 1.3's condition: the byte      | +test=queue_fill and the   | equivalence pass at both |
|          | With a one-cycle M2 valid the products   |          | products load on valid or second pass, | multiply runs of the       | levels in both grades    |
|          | of the first pass would be lost.         |          | the product sum on M2 valid in both    | bench; equivalence of each |                          |
|          |                                          |          | passes, the ride-along registers on    | netlist                    |                          |
|          |                                          |          | their stage's multiply.                |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-6     | The plan held no savings, and those of   | medium   | Section 18.1 gives estimates from      | record "Power at the RTL"  | closed: measured in      |
|          | P1, P5 and the lanes' share of P6 cannot |          | release 1.3's final layouts and says   |                            | record "Power at the     |
|          | be read from release 1.3's activity. P5  |          | how each was made. The record of the   |                            | RTL"                     |
|          | saves only the multiply queue's half on  |          | revision gives the measured figures on |                            |                          |
|          | the workload.                            |          | its own activity.                      |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-7     | About 1,600 of the top's flops move      | low      | Section 18.2 names the gated flops of  | clock check, both grades   | closed: clock check      |
|          | behind P6, P7 and P8, and the window of  |          | both levels. In the builds, the port   |                            | passes in both grades    |
|          | 20 ps around the lanes' mean had 7.0 ps  |          | blocks' gated flops ran deep and put a |                            |                          |
|          | left at SS, but only P6's flops were     |          | trunk over 165 ps or the window over   |                            |                          |
|          | named for it.                            |          | 20 ps in seven of eight builds at 900  |                            |                          |
|          |                                          |          | MHz and all three at 1 GHz, so the top |                            |                          |
|          |                                          |          | keeps the gates of the mask unit alone |                            |                          |
|          |                                          |          | (296 flops).                           |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-8     | The plan called the workload adds alone, | low      | Section 18.1 gives the workload's mix: | none needed                | closed                   |
|          | yet quoted load beats and store slices   |          | eight LOADs, 4,556 adds, 16 STOREs.    |                            |                          |
|          | for the enable duties.                   |          |                                        |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+
| PR-9     | P1 and P5 add a gate to data paths, and  | low      | The record of the revision gives the   | sign-off timing, both      | closed: record "Power at |
|          | the plan gave only a 900 MHz lane        |          | worst setup path of each level and     | grades                     | the RTL", section 5      |
|          | figure.                                  |          | grade before and after.                |                            |                          |
+----------+------------------------------------------+----------+----------------------------------------+----------------------------+--------------------------+

The cases that held were these: the first cycle after each reset and
after scan shift, since every gated register with a reset value has the
reset in its enable and the others are read only after a valid load; the
lane's insertion, skew and trunk, since no gate lies on a trunk; the scan
shift, since every gate takes ``scan_en`` on its test enable and no flop is
added; the second pass of a 32-bit multiply under P1, since it takes its
bytes from the hold register; back-to-back stores; a mask broadcast after
reset; and a multiply right after an add under P5, since the scoreboards
and the reorder read the word ahead of the AND.
