.. ==========================================================================
.. verification.rst : top-level testbench, runs and figures
.. ==========================================================================

=======================
Shendi-VXU verification
=======================

1 Testbench
===========

The top-level testbench (module ``vxu_tb``) drives every port of one
instance of the unit, ``vxu dut``, and sees nothing inside it. It plays the
vector front end, the commit logic, the vector load-store unit and an AXI4-Lite
master. It was written from the Shendi-VXU interface reference and the
Shendi-VXU specification.

``clk`` toggles with the period given by ``+period_ns`` (1.111 ns by
default). ``aclken`` is driven by the testbench and is high in every second
cycle, and an assertion holds it to that pattern. All core inputs change, and
all core outputs are sampled, at rising edges of ``clk``. The AXI4-Lite
inputs change, and its outputs are sampled, only at the rising edges that end
a cycle with ``aclken`` high. Both resets fall just after time zero and are
released in mid-cycle, and no output is judged before the core ports first
open.

The testbench is built from the files listed below.

===============================  ==============================================
file                             content
===============================  ==============================================
``model/vxu_model_pkg.sv``       reference model: encoding, state, execution
``tb/vxu_tb.sv``                 ports, clock, watchdog, run selection
``tb/vxu_tb_program.svh``        micro-op programs, load beats, renaming rules
``tb/vxu_tb_ports.svh``          core port drivers, monitors, core reset window
``tb/vxu_tb_axi.svh``            AXI4-Lite driver, monitor, AXI reset window
``tb/vxu_tb_flow.svh``           runs workload, backpressure and random
``tb/vxu_tb_timing.svh``         runs mask_bound, dr1, dr2 and dr3
``tb/vxu_tb_reset.svh``          runs reset_core and reset_axi
``tb/vxu_tb_registers.svh``      run axi
``tb/vxu_tb_queues.svh``         run queue_fill
===============================  ==============================================

A run is chosen with ``+test=NAME``, and ``+seed=N`` seeds the testbench's
own random generator, so that a run is the same in every simulator.
``+verbose`` prints every transfer and every register that the model writes.
A run ends with the line ``BENCH PASS``, or at its first fault with a line
that gives the cycle, the expected and the seen values, followed by
``BENCH FAIL``. The testbench reads and writes no files.

2 Reference model
=================

The reference model is a SystemVerilog package that the testbench calls
directly. It holds the 64 vector registers and the 8 mask registers and
executes one micro-op at a time. The testbench executes each micro-op when
the unit accepts it, which is program order, and queues its tag and, for a
STORE, the data of its store beat. No vector files are needed, because the
model and the testbench always see the same program.

A core reset leaves the register file unknown. The model therefore keeps a
known flag for every bit. An element computed from an unknown operand, or
kept under an unknown mask bit, becomes unknown, and only known bits of a
store beat are compared. After a core reset every mask register is all ones
and known.

3 Traffic rules
===============

The testbench obeys the rules that the interface reference sets for the
front end and the load-store unit. A micro-op that writes a register or a
mask tag is offered only after every earlier micro-op that read the old value
(as ``vs1``, ``vs2`` or ``vo``) or wrote it has completed. A micro-op that is
not masked carries ``vs1`` in its ``vo`` field, except in the random runs. A load beat waits for the same completions as its
LOAD, so at most one beat per register is outstanding. A valid stays high,
with its data, until the transfer, and completion credits are never returned
ahead of completions.

A core reset discards every micro-op held. The testbench then starts a new
program and offers its first micro-op and its first beat on the first edge of
the reset, replacing any offer that the reset left untaken, and holds them
until the ports reopen.

4 Checks made in every run
==========================

The checks listed below run at every edge of every run.

======================================  ================================================
check                                   rule
======================================  ================================================
completion tags                         each cmpl_data equals the tag of the oldest
                                        micro-op not yet completed
completion credits                      cmpl_valid is high only while the unit holds a
                                        credit (16 after reset)
micro-ops held                          at most 128 accepted and not completed
store beats                             each st_data equals the model's data in every
                                        known bit, in program order
held outputs                            st_valid, axi_bvalid and axi_rvalid stay high,
                                        with their data, until taken
unexpected outputs                      no completion, store beat or AXI4-Lite response
                                        without a request behind it
edges only                              no ready or valid output changes between two
                                        rising edges of clk
LOAD completion                         a LOAD completes only after its beat is taken
unknown outputs                         no ready or valid output is unknown once judged
write response                          axi_bvalid rises on the AXI edge after the
                                        address and the data are both held
read latency                            a read takes at most two AXI cycles from address
                                        to data while axi_rready is high
aclken                                  alternates in every cycle
hang                                    some transfer at least every 3,000 cycles while
                                        work is outstanding
watchdog                                each run has its own cycle limit
======================================  ================================================

5 Runs
======

The runs are listed below with the review items that they cover. Each takes
well under a second on the RTL.

===================  ======================================================  =================
run                  what is checked                                         review item
===================  ======================================================  =================
workload             4,556 back-to-back independent adds with every output   figure
                     ready and every credit returned, 4,096 cycles measured
                     after 168 accepted; STATUS in flight; counters; final
                     registers stored
mask_bound           compare and dependent masked add at every pair of       DR-4
                     element widths, against an unmasked add in its place;
                     masked results stored
reset_core           rst_n alone at 0.1, 0.4, 0.55, 0.9, 0.25 and 0.7 of a   DR-8, DR-10,
                     cycle, for 0.4 ns to 30 cycles, with every core valid   second review
                     and ready high; windows, reopening, first micro-op and  case 2
                     beat, AXI4-Lite accesses during the reset, counters,
                     results after the reset
reset_axi            aresetn alone at six points while micro-ops flow;       DR-8, second
                     windows, reset values, read and write held through the  review case 2
                     reset, counters cleared
backpressure         1,000 cycles without credits, then bursts of credits;   DR-9
                     st_ready low for 300 cycles; load beats in a burst
                     behind multiplies, and load buffers filled while
                     multiplies hold the write slot; held AXI4-Lite
                     responses
dr1_load_bypass      48 LOADs over an old value, beat before and after the   DR-1, second
                     LOAD at 0 to 11 cycles, 0 to 4 fillers, then an add, a  review case 1
                     STORE, a masked add with the loaded register as vo, a
                     SUB and a MUL; a beat 60 cycles after its LOAD with 24
                     younger micro-ops
dr2_wakeup           chains of 12 dependent adds at each width, checked to   DR-2
                     complete one a cycle; compare, 0 to 12 adds, masked
                     add on its tag; a second compare on the tag
dr3_bypass           ADD and 8-, 16- and 32-bit MUL producers at distances   DR-3
                     1 to 5 from a consumer that reads the result as vs1,
                     vs2, vo or vs1 of a masked micro-op; a consumer right
                     behind its producer must complete in the next cycle;
                     multiply chains
axi                  reset values, RW and RO registers, strobes, CTRL bits   interface
                     above 0, SLVERR, low address bits, both write orders,   reference,
                     held responses, the next write's data offered while a   sections 5
                     write is held, write and read in one AXI cycle,         and 7
                     STATUS in flight, counters stopped, written with any
                     strobes, written while counting and wrapping
random (seeds 1, 2)  2,400 renamed micro-ops of every kind and width,        DR-1, DR-2, DR-3
                     masked and not, scalar and not, random beat order,
                     credits and st_ready, register accesses with random
                     orders and stalls beside them, every register stored
                     at the end
queue_fill           both issue queues of every lane full behind held        DR-2,
                     beats, with each kind of micro-op in every entry and    interface
                     more held at dispatch; beats released in either order;  reference,
                     masked micro-ops waiting for a mask inside the reorder  sections 3
                     window in entries 3 to 39; constant latency of an       and 6
                     isolated add or multiply; ignored vo fields; load
                     buffers refilled under narrow multiplies
===================  ======================================================  =================

The queue_fill run places micro-ops in chosen queue entries from the ports.
A lane allocates the lowest free entry of a queue (entries 0 to 19 for the
ALU queue, 20 to 39 for the multiply queue), and every micro-op of a round
reads a register whose LOAD beat is held back, so the n-th micro-op of a
queue lands in entry n. Each round checks that all its micro-ops were
accepted before the first beat was taken. The rounds are listed below.

========================  ========================================================
round                     entries
========================  ========================================================
mixed                     ADD to SRA, scalar, masked, masked scalar, compare and
                          STORE in turn in the ALU queue, MUL in the same five
                          forms in the multiply queue, widths 0 to 3 in turn
scalar, masked, masked    one form in every entry of both queues
scalar
two gates (two rounds)    entries alternate between two held LOADs, and either
                          beat is sent first
mask wait (four rounds)   a compare waits behind a second LOAD and masked
                          micro-ops on its tag, with every register ready, sit
                          in the reorder window behind it, in ALU entries 3 to 19
                          and multiply entries 20 to 39 over the four rounds
========================  ========================================================

In the first six rounds, eight more micro-ops wait at dispatch for credits
and take the entries in the order in which they are freed. Every register
written in a round is stored at its end.

The same run also checks timing that the ports can see. An ADD or a MUL
sent into an idle unit must complete a fixed number of cycles after its
acceptance (17 and 19 cycles on the RTL), whether it follows the previous
one at a fixed spacing or after 0 to 31 idle cycles. A compare, STORE or
reserved micro-op with its masked bit set and a ``vo`` still waiting for a
load beat must complete in the cycle after the LOAD before it. Load beats stream in
while narrow multiplies hold the write slot, and the loaded registers are
stored.

The axi run also offers a write's data as soon as the previous write's data
has been taken, while that write still waits for its address or for its
response to be taken. ``axi_wready`` is low while the first write is held,
so the second data must wait, and the first write must land with its own
data. The second write goes to an unlisted address (SLVERR, nothing written)
or to ``SCRATCH`` with byte 0 alone, and ``SCRATCH`` is read after each
pair.

A write to a counter takes effect on the first AXI edge after its address
and data are both held and the previous response has been taken.
``STALL_COUNT`` is checked exactly against the stalled cycles that the AXI
edges after that edge add (Shendi-VXU interface reference, section 5).

6 Figures
=========

The runs print the figures listed below.

======================  ============  ========  ==========================================
figure                  run           limit     measured on
======================  ============  ========  ==========================================
``uops_per_cycle``      workload      >= 1.0    micro-ops accepted in 4,096 cycles / 4,096
``mask_path_cycles``    mask_bound    <= 7      worst of the nine width pairs
======================  ============  ========  ==========================================

The mask path cannot be seen at the ports, so it is derived from completion
times. From an idle unit a compare is accepted, and a masked add that reads
its mask tag is accepted in the next cycle. The run is repeated with an
unmasked add in place of the masked one. Both adds write back four cycles
after their select, so their completion times differ by their select times.
The unmasked add is selected one cycle after the compare (S+1) and the masked
add at E+path, where E = S+3 is the compare's EX cycle. The figure is
therefore the difference of the two completion times less 2.

The four lanes receive every micro-op in the same cycle and run in lockstep
when they start idle, so the compare's last lane and the consumer's lane
cannot be chosen from the ports. The figure holds for every lane at once, and
the case of a compare executing last in lane 3 while the consumer waits in
lane 0 is only approximated.

7 Reset windows
===============

The edge that follows the fall of a reset pin may still complete transfers,
which belong to the work that the reset discards. From the second edge on,
every ready and valid output of that domain must be low and no transfer may
complete. The window ends at the first edge with ``disp_ready`` or
``ld_ready`` high, and both must rise on that edge, at most 8 edges after
``rst_n`` rises. For the AXI4-Lite domain the edges are AXI edges, and the
window ends at the first AXI edge with a ready high. The micro-op, beat and
read held through the release must be taken on the edge that ends the window.
The edges are counted from the first rising edge after the pin rises as
edge 1, and the window ends on the edge that samples the readys high, which
is the edge of the first transfer: the core readys rise on edge 7 and the
first transfer completes on edge 8; the AXI4-Lite readys rise on AXI edge 5
and the first access is taken on AXI edge 6 (Shendi-VXU interface reference,
section 8).

The edges measured on the RTL are listed below.

==========================  ===========================  =========  =====
reset                       counted from                 measured   limit
==========================  ===========================  =========  =====
``rst_n``, 0.4 ns to 30     rise of ``rst_n``            8 edges    8
cycles
``aresetn``, 0.4 ns to 9    rise of ``aresetn``          6 AXI      8
cycles                                                   edges
==========================  ===========================  =========  =====

8 Limits
========

The testbench leaves out the cases listed below.

============================================  ==============================================
case                                          reason
============================================  ==============================================
compare last in lane 3, consumer in lane 0    lanes run in lockstep from the ports (section
                                              6)
transfer on the second edge of a reset        in simulation without delays the first reset
                                              flop always asserts on the first edge
AXI edge on which CMPL_COUNT counts a         the interface reference fixes it (the two
completion                                    core cycles before the edge), but the
                                              testbench accepts a count one edge before, at
                                              or after the port after a counter write
STATUS in flight                              the interface reference gives the last core
                                              cycle before the launch edge; the testbench
                                              matches the state one edge either side of
                                              two core cycles before launch, which
                                              includes it, and with a completion counted
                                              at its launch or at the port
overlapping AXI4-Lite writes or reads         the unit answers one at a time, and the
                                              testbench offers at most the next write's
                                              data early and otherwise issues one write
                                              and one read at a time
scan shift                                    covered by the project's scan simulation
============================================  ==============================================

9 Surviving mutants
===================

The mutant checks of both levels pass. The mutants that survive the bench
at the default draw are listed below with the reason no test at the ports
catches them. Each changes no value that the interface reference or the
specification gives. The record "Surviving mutants: better tests" holds the
figures and the argument for each survivor.

============================================  ==============================================
mutant                                        reason
============================================  ==============================================
write enable of a register file copy stuck    the write-data register loads only with a
at 1                                          real write, so the copy rewrites the word it
                                              holds. After a reset that discarded a result
                                              in EX, that result lands before any write, in
                                              a register file left unknown by the reset
load enable of ``wd_rf_q`` stuck at 1         the copies take its value only on an edge with
                                              ``wd_valid_q`` high, one edge after a load with
                                              the enable high
extra read enables on copies A, B or C        a read changes only the copy's read data, and
                                              every micro-op that uses an operand reads it
                                              itself in the cycle before
``md`` field of a multiply-queue entry        only MUL is steered to that queue, and only
                                              compares read ``md``
reset of ``r2_cmp_q`` lost                    the register clears within two cycles of any
                                              reset, and every reset lasts at least four
                                              cycles
``scan_tail_q`` inverted                      the interface reference gives ``scan_out`` no
                                              value in functional mode, and in shift mode a
                                              polarity given with the stitched netlist
============================================  ==============================================

The draws of release 2.0's RTL leave these survivors and one more: the
reset term of the lane's mask slice gate inverted. It keeps the slices
from taking their reset value of all ones, and no run of the bench issues
a masked micro-op on a mask register that no compare has written since the
last reset, so it survives. It is listed as a weakness of the bench, which
stays locked (record "Power at the RTL", section 7).

Write data taken without ``axi_wready`` survived the second whole sign-off
runs. The axi run now offers the next write's data while a write is held
(section 5) and catches it.
