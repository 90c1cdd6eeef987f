.. ==========================================================================
.. spec.rst : Shendi-VXU datasheet with floorplan and clocking
.. ==========================================================================

========================
Shendi-VXU specification
========================

1 Overview
==========

Shendi-VXU is the vector integer execution unit of one big core of an
application processor. It takes renamed vector micro-ops from the core's
vector front end, one 256-bit micro-op per cycle, executes them in four
identical 64-bit lanes and reports in-order completions to the commit logic.
Load data come from the vector load-store unit and store data go back to it. A
32-bit AXI4-Lite port gives access to a few status and counter registers. The
ports, the micro-op format, the operations and the registers are specified in
the Shendi-VXU interface reference.

The unit is built in ASAP7 and closes at the SS corner (0.63 V, 100 C) with
5% OCV. Its main figures are listed below.

=========================  ===============================================
figure                     value
=========================  ===============================================
core clock                 900 MHz (1.111 ns)
AXI4-Lite clock            450 MHz, divided from the core clock
throughput                 one micro-op a cycle on independent adds
lanes                      4, one hardened partition placed four times
cells, lane                24,896 synthesized, 30,576 after routing
cells, top                 10,393 synthesized, 17,453 after routing
SRAM macros                15 (12 in the lanes, 3 in the top)
issue queue entries        20 per queue and lane
micro-ops held             at most 128
die                        390.960 x 156.060 um (2.51:1)
=========================  ===============================================

The cell counts are those of the whole sign-off runs at commit 27188f7, and
the die is derived in section 13.1. The queues hold 20 entries because that
lane comes nearest to the 25,000 cells planned (24,757 cells at 20 entries
against 25,441 at 21 in synthesis).

Lane i holds bytes 8i to 8i+7 of each vector register, so for 8-, 16- and
32-bit elements it holds elements 8i to 8i+7, 4i to 4i+3 and 2i to 2i+1. No
operation moves data between lanes, except compare results, which pass
through the mask unit. A load beat's bytes 8i to 8i+7 go only to lane i, and a
store beat's bytes 8i to 8i+7 come only from lane i.

Throughput is measured by the testbench as ``FIGURE uops_per_cycle``, the
micro-ops accepted over 4,096 cycles after the pipeline fills, divided by
4,096, with a stream of independent adds, all outputs ready and all credits
returned. It must be at least 1.0, and the whole sign-off runs at commits
a5ee8d9, d89ed2f and 27188f7 measured 1.0.

2 Organization
==============

The lane (module ``vxu_lane``) is placed as ``u_lane0`` to ``u_lane3`` from
west to east. Its units are listed below.

=========================  ===============================================
unit                       function
=========================  ===============================================
ALU queue                  ``VXU_IQ_ENTRIES`` entries, all operations
                           except MUL
multiply queue             ``VXU_IQ_ENTRIES`` entries, MUL
select                     one micro-op or load write a cycle, oldest
                           first, with its write slot
register scoreboard        64 ready bits, with a pending and an arrived
                           bit per register for loads
mask scoreboard            a count of pending compares per mask tag
register file              copies A, B and C, each a 64x64 macro
bypass                     R2 mux and EX mux on each operand
ALU                        partitioned adder, shifter and compare for 8-,
                           16- and 32-bit elements
multiplier                 three stages, full rate at 8 and 16 bits, half
                           rate at 32
load buffer                ``VXU_LOAD_ENTRIES`` (8) beats
mask slices                the 14-bit slice of each of the 8 mask registers
reorder                    16 entries, in-order completion
=========================  ===============================================

The top level (module ``vxu``) contains the units listed below.

=========================  ===============================================
unit                       function
=========================  ===============================================
dispatch buffer            128 micro-ops with their scalars, in three
                           128x64 macros
steering                   in-order read, queue choice and credit check
port block (one per lane)  registers facing the lane's ports, the store
                           FIFO, a reset stage and the scan chain ends
mask unit                  8 mask registers of 32 bits, gathering and
                           broadcast of compare bits
completion merge           per-lane done counts, tag read and completion
                           credits
AXI4-Lite registers        the registers of the interface reference,
                           section 5
reset synchronizers        one per domain, with the core reset pipeline
AXI clock gate             source of ``axi_clk``
=========================  ===============================================

3 Pipeline
==========

3.1 Stages
----------

Each micro-op goes to all four lanes. The top writes it into the dispatch
buffer, reads it out in order, chooses its queue and sends it to the four
lanes in one cycle once each lane holds a credit for that queue. The lanes
then issue independently, so the lanes can run several cycles apart.

The lane's stages are listed below. Cycles count from the select of the
micro-op.

=======  =========  ========================================================
stage    cycle      work
=======  =========  ========================================================
AL       before 0   micro-op written into its queue with its first ready
                    bits
S        0          wakeup and select, write slot reserved
R1       1          read addresses registered into the three register file
                    copies
R2       2          macro read data (about 240 ps after the edge), R2 bypass
                    mux, operand registers
EX       3          EX bypass mux, then the ALU, or multiply stage M1
M2, M3   4, 5       multiply stages
WB       4, 6, 7    write-data register written to all three copies
=======  =========  ========================================================

The write-back cycle and the first cycle in which a dependent micro-op can be
selected depend on the producer, as listed below.

=====================  ==========  ========  ===========  ===================
producer               write slot  tag bus   tag cycle    dependent selected
=====================  ==========  ========  ===========  ===================
ALU micro-op           +4          A         0            +1
load write             +4          A         0            +1
MUL, 8 and 16 bit      +6          B         +2           +3
MUL, 32 bit            +7          B         +3           +4
compare                none        M         E+5          E+6
STORE                  none        none
=====================  ==========  ========  ===========  ===================

A 32-bit multiply holds the multiplier for two cycles, so no multiply is
selected in the cycle after it.

3.2 Write slots and tag buses
-----------------------------

The lane has a single write port, shared through a reservation ring of 8
slots. The select claims slot +4 for an ALU micro-op or a load write and slot
+6 or +7 for a multiply. A compare writes only the mask unit and a STORE
writes nothing, so neither claims a slot. A candidate whose slot is taken
waits.

Three tag buses reach each queue entry. Bus A carries the destination of the
micro-op or load write selected in this cycle. Bus B carries multiply
destinations. Bus M carries the mask tag of a mask register that has just
been written. A register tag is sent four cycles ahead of its write slot.
Because each slot holds one write, bus A and bus B together carry at most one
tag a cycle. Only bus A lies inside the single-cycle wakeup and select loop.
Buses B and M are driven from registers.

3.3 Bypass
----------

The lane writes at most one result a cycle, so one write-data register holds
each result in its write-back cycle. A delayed copy holds it one cycle
longer. These two registers are the only bypass sources. All three operands,
the old destination included, have both muxes.

For a producer whose write slot is s, the operand of a dependent micro-op is
taken as listed below.

=====================  ======================================================
dependent selected     operand taken from
=====================  ======================================================
s-3                    EX mux, write-data register
s-2                    R2 mux, write-data register
s-1                    R2 mux, delayed copy
s or later             register file copy
=====================  ======================================================

The delayed copy covers the edge on which a write and a read of one address
meet, because the macro then returns the old word.

3.4 Loop timing
---------------

Two loops must close in one cycle. The select loop runs from the select
register through bus A, the tag compare in each queue entry and the
oldest-first select back to the select register. With 20 entries in each of
two queues and three register tags an entry, bus A feeds 120 six-bit
comparators. The EX loop runs from the write-data register through the EX mux,
the ALU and the mask merge back to the write-data register.

At 1,111 ps, less 33 ps of setup uncertainty and with the 5% OCV applied to
the data path, a single-cycle path has (1,111 - 33) / 1.05 = 1,027 ps for
clock-to-output, logic, wire and setup. The budgets of the loops and of the
register file paths are derived in the same way in the table below. The
macro's clock-to-data figure of 240 ps already contains its 10% derate, so
the budgets of the register file paths are estimates.

The loops were timed at SS on the placed lane of 20 entries, in its earlier
outline of 82.026 x 115.560 um, under ideal clocks and with wires estimated
from the placement (record "Lane placement with 21 queue entries", first
column of its comparison). The register file paths were not reported on
their own, so the worst setup slack of that placement (+56.3 ps) bounds
them. The routed lane was timed at SS with its clock tree and extracted
wires in the whole sign-off runs at commit a5ee8d9. Its worst setup slack,
+62.3 ps from ``u_pipe.bypass_b_q`` to ``u_pipe.wd_q[28]``, bounds every
path of the lane. The loops were not reported on their own after routing.
The slacks are listed below in ps.

======================  ==============================  ========  ==============  ==============
path                    derivation                      budget    placed          routed
======================  ==============================  ========  ==============  ==============
select loop             (1,111 - 33) / 1.05             1,027     +96.3           at least +62.3
EX loop                 (1,111 - 33) / 1.05             1,027     +96.6           at least +62.3
R1 to macro address     (1,111 - 33 - 50) / 1.05        979       at least +56.3  at least +62.3
macro data to R2        (1,111 - 33 - 240) / 1.05       798       at least +56.3  at least +62.3
======================  ==============================  ========  ==============  ==============

4 Wakeup and scoreboards
========================

4.1 Scoreboards
---------------

Each entry waits on up to three register tags (two sources and, for a masked
micro-op, the old destination) and on one mask tag. At AL the lane takes the
first ready state from the 64-entry register scoreboard and the 8-entry mask
scoreboard, and compares the incoming tags with buses A, B and M in the same
cycle, so a tag sent while the micro-op is being written is not lost. Buses A
and B set register bits, and allocation of a destination at AL clears its
register bit. The mask scoreboard holds, for each mask tag, a count of the
compares allocated and not yet broadcast. A compare raises the count of the
tag it writes and bus M lowers it. All registers read ready and all counts are
zero after reset.

4.2 Loads
---------

A load beat is accepted at the unit's load port while the top holds a credit
for each of the four load buffers (section 7.2); the credits return after the
beats are written. Its slice passes through the lane's port block into the lane's load
buffer. The select takes the head of the load buffer in place of a queue
entry whenever slot +4 is free. The load write then sends its tag on bus A and
reaches the macros through the write-data register in slot +4, so the bypass
covers it like an ALU result. When a load write and a queue entry both want
slot +4, the load write is selected and the queue entry waits.

The LOAD micro-op is dispatched like any other and goes to the ALU queue. At
AL it allocates its destination, and two bits per register order it against
its beat. The beat may come first or last, with the outcomes listed below.

===================================  =========================================
event                                action
===================================  =========================================
load write selected, pending clear   tag on bus A, arrived bit set
LOAD at AL, arrived bit set          arrived bit cleared, register left ready
LOAD at AL, arrived bit clear        register bit cleared, pending bit set
load write selected, pending set     tag on bus A sets the register ready,
                                     pending bit cleared
===================================  =========================================

A load write selected in the cycle in which its LOAD is at AL counts as
arrived, in line with the bus compare at AL. The LOAD waits in its queue entry
on its destination's ready bit, and is selected without a write slot once the
bit is set and the LOAD lies within the reorder window (section 6). It is
marked done at its select, at least one cycle after the load write's select.
Its report then passes the reorder, the lane's output register, the port block
and the completion port, so the completion leaves the unit no earlier than the
edge that writes the beat.

4.3 Compares and mask tags
--------------------------

A masked micro-op or a compare takes, at AL, the count of its mask tag (the
tag it reads or writes, before its own increment) and waits for that many
broadcasts on bus M. Two compares on one tag therefore execute in program
order in each lane, the second being selected only after the first has been
broadcast, and a reader waits for the broadcast of the latest compare before
it. A single ready bit per tag would not do, because the older compare's
broadcast would set it while the newer compare was still pending. The front
end reuses a mask tag only after its compare has completed, which takes at
least seven register edges from E to the next compare's AL, against five from
E to bus M. The count therefore stays at one or below in normal flow, and two
bits leave margin.

4.4 Stores
----------

A STORE is selected in program order among the lane's stores and only while
the lane holds a store credit. It reads its data from copy A and sends the
64-bit slice to the 4-entry store FIFO in its port block. The top raises
``st_valid`` when all four FIFOs hold a slice of the oldest store. Each
transfer frees one entry in each FIFO, and each port block returns the credit
to its lane.

5 Mask path
===========

A compare in lane i at width w gives 64/w bits. The mask unit places them at
bits (64/w)i and up of the mask register, and sends each lane its 8-, 4- and
2-bit slices (bits 8i, 4i and 2i and up, 14 bits in all), so that a consumer
of any width finds its slice locally.

The path from a compare to a dependent masked micro-op in any lane is listed
below. Each row names the register loaded at the end of that cycle. E is the
EX cycle of the compare in the last of the four lanes to execute it.

========  ====================================================================
cycle     register loaded
========  ====================================================================
E         compare bits into the lane output register
E+1       that lane's port block register
E+2       mask unit input register
E+3       mask register, and the port block register under each lane
E+4       lane input register
E+5       bus M tag compare, mask-ready bit of the entry
E+6       dependent masked micro-op selected
========  ====================================================================

The requirement is a select at most seven cycles after E. The path takes six,
which leaves one cycle for a register added in timing closure. The testbench
derives the select cycle minus E from completion times for each pair of
element widths. The lanes run in lockstep from the ports, so the lane of each
end cannot be chosen. The whole sign-off runs at commits a5ee8d9, d89ed2f and 27188f7 measured 6
cycles.

6 Reorder
=========

Each lane numbers its micro-ops in order at AL. The reorder is a 16-entry ring
indexed by the low four bits of that number. An entry is marked done at
write-back, at send for a compare or a STORE, and at select for a LOAD
(section 4.2) or a reserved operation. The ring reports completions in order from its head on
``done_valid``, one a cycle.

Only micro-ops within 16 of the head may be selected, so the ring cannot
overflow although the two queues hold 40 micro-ops at 20 entries each. The
oldest micro-op of the lane is always inside this window. Its operands come
from older micro-ops, which have completed, or from a load beat or a mask
broadcast, neither of which waits on a younger micro-op, so the lane cannot
deadlock. In steady flow the window costs no throughput. A micro-op is done at
most 7 cycles after its select, so at one select a cycle at most 8 selected
micro-ops wait to be done, well inside 16. A lane holds at most 2 x
VXU_IQ_ENTRIES queued micro-ops and 16 more in the window, so a lane number of
ceil(log2(2 x VXU_IQ_ENTRIES + 16)) bits cannot alias. That is 6 bits at 20
entries and 7 bits at 28.

7 Dispatch, steering and completion
===================================

7.1 Dispatch buffer
-------------------

The dispatch buffer holds 128 micro-ops in three 128x64 macros. The macros are
written together at the write pointer and read at two other pointers, as
listed below.

==========================  ===================  ===========================
macro content               read at              use
==========================  ===================  ===========================
micro-op bits 63:0          steering pointer     the fields sent to the lanes
scalar operand              steering pointer     ``uop_scalar``
micro-op bits 127:64        completion pointer   completion tag (bits 79:64)
==========================  ===================  ===========================

An entry is read at the earliest on the edge after its write. It is freed
only when its completion has been sent, so the unit holds at most 128
micro-ops and ``disp_ready`` falls while the buffer is full.

7.2 Steering and credits
------------------------

The steering reads the buffer in order, sends MUL to the multiply queue and
all other operations to the ALU queue, and sends the micro-op to all four
lanes in one cycle when each lane holds a credit for that queue. Only this
66-bit broadcast (``uop_`` interface) crosses the strip. The lane receives the
scalar's low 32 bits, which cover the widest element.

The credits are listed below. Each counter starts at the size of the store it
guards, so no store can overflow.

=================  ============================  ================  =============
credit             count at reset                held by           returned on
=================  ============================  ================  =============
ALU queue          ``VXU_IQ_ENTRIES`` per lane   steering          ``crd_alu``
multiply queue     ``VXU_IQ_ENTRIES`` per lane   steering          ``crd_mul``
load buffer        ``VXU_LOAD_ENTRIES`` (8)      load port         ``crd_load``
store FIFO         ``VXU_STORE_ENTRIES`` (4)     lane              ``std_credit``
completion         ``VXU_CMPL_CREDITS`` (16)     completion merge  ``cmpl_credit``
=================  ============================  ================  =============

A queue sustains one micro-op a cycle if it has at least as many entries as
its credit loop has cycles. That loop passes the steering register, the port
block, the lane's input register and AL, the select, the lane's output
register, the port block and the steering counter, about seven cycles, which
the minimum of 16 entries covers.

7.3 Completion merge
--------------------

Each lane reports its completions in order on ``done_valid``. The merge keeps
one count per lane of reported micro-ops not yet sent. It sends one completion
a cycle while all four counts are above zero and a completion credit is held,
reads the tag from the dispatch buffer at the completion pointer and frees the
entry. Because the unit holds at most 128 micro-ops, each count stays within 0
to 128 and fits in 8 bits. Withheld completion credits therefore stop dispatch
and lose nothing.

8 Memories
==========

The unit contains 15 macros of the kit, listed below. Each stands behind a
wrapper module (``vxu_rf64``, ``vxu_rf128``) with a clock gate enabled by a
read or a write, and has a model written by the project, because the kit's
model of these macros has other ports than the LEF.

===================  =====  =====  =============  ===========  ===============
macro                count  where  size (um)      signal pins  use
===================  =====  =====  =============  ===========  ===============
fakeregfile_64x64    12     lanes  8.36 x 28.0    208          copies A, B, C
fakeregfile_128x64   3      top    8.36 x 33.6    210          dispatch buffer
===================  =====  =====  =============  ===========  ===============

Copy A serves source 1 and the store data, copy B source 2 and copy C the old
destination. Each write goes to all three copies. The read and write clocks
of each macro are tied to one gated clock, and the write mask is tied to all
ones. A read and a write of one address on one edge return the old word.

The macros have 50 ps of setup and hold, so hold buffers are planned at all
macro inputs. Their signal pins lie on M4 along one long edge. They have a
typical view only, so they take a 10% derate, and any figure that rests on
them is an estimate. The rule stands once, in ``macro_derate.sdc``, which
every constraint file of both levels sources, so it holds in every timing
session, the unit read flat with the top's constraints included. The limits give the power check 1.4 mW for each 64x64
macro and 1.8 mW for each 128x64 macro at 900 MHz, which are estimates as
well. In the IR runs of the record "Static IR drop of the top and the lane",
each macro of either kind drew about 6.9 mA, close to 4.8 mW at 0.7 V.

9 Clocks
========

The unit has two functional clocks and one shift clock, listed below.

==============  =============================================  ========  ===============
clock           source                                         period    registers
==============  =============================================  ========  ===============
``clk``         port ``clk``                                   1.111 ns  all except AXI
``axi_clk``     AXI clock gate output, edges {1 2 5} of clk    2.222 ns  AXI4-Lite
``clk`` shift   port ``clk``                                   10 ns     all scan flops
==============  =============================================  ========  ===============

The AXI4-Lite clock is divided from the core clock outside the unit. The unit
receives its phase as ``aclken``, which enables the AXI clock gate, so
``axi_clk`` is defined with ``create_generated_clock -edges {1 2 5}`` and has
a high phase of 0.556 ns. A testbench assertion holds ``aclken`` to the
alternating pattern that this definition assumes. Paths between ``clk`` and
``axi_clk`` are synchronous and are timed as single-cycle paths of ``clk``.

The clock uncertainty is 33 ps for setup and 8 ps for hold in both modes.

The periods above are those of the release, 900 MHz. The unit is also built
as a 1 GHz speed grade, with ``clk`` at 1.000 ns and ``axi_clk`` at
2.000 ns (section 16).

10 Resets
=========

10.1 Reset pipeline
-------------------

There are two resets, ``rst_n`` for the core domain and ``aresetn`` for the
AXI4-Lite domain. Each is asserted asynchronously and released through a
two-flop synchronizer behind a wrapper (``vxu_reset_sync``), which also
stretches any reset to at least four cycles. A plain flop after the
synchronizer is the first synchronous reset flop, so the internal reset
changes only on clock edges. All other flops have a synchronous reset, because
the kit's scan flops have no asynchronous reset. The reset pins reach only the
synchronizers' asynchronous clears, which are bounded by ``set_max_delay``
with a written reason.

The core reset runs through a pipeline of fixed depth, so that the top and
the four lanes enter and leave reset on the same edge. Its stages are listed
below.

======  ====================================  ===================================
stage   lane branch                           top branch
======  ====================================  ===================================
0       plain flop after the synchronizer     plain flop after the synchronizer
1       one flop in each port block           first top stage
2       the lane's input stage                second top stage
======  ====================================  ===================================

Each lane's logic takes its reset from its stage 2, and the top's logic from
the top's stage 2. The AXI4-Lite domain has no lanes, and its registers take
their reset from the plain flop after the AXI4-Lite synchronizer.

10.2 Ports in reset
-------------------

No port completes a transfer while the logic behind it is in reset. Each ready
and valid output of a domain is ANDed with the flops of its reset pipeline,
from stage 0 to the last stage. A reset lasts at least four cycles and the
last stage lags stage 0 by two edges, so the stages overlap in reset and the
AND has no glitch. The output is low from the edge on which stage 0 asserts
until the edge on which the last stage releases. A transfer on the edge on
which stage 0 asserts belongs to the work that the reset discards.

The gate is not driven from the raw reset pin. A gate on the pin would let the
outputs change at any time relative to ``clk``, and after a short pulse it
would reopen before the internal reset had acted, so that transfers accepted
in between would be lost.

10.3 One domain alone
---------------------

A reset of the core domain alone empties the pipeline, the dispatch buffer and
the mask unit while AXI4-Lite accesses still complete. A reset of the
AXI4-Lite domain alone returns the AXI4-Lite registers to their reset values
while micro-ops keep flowing. Both cases are stated in full in the interface
reference, section 8.

11 Scan
=======

The design has full scan. ASAP7 SDFH flops are swapped in after the floorplan,
and the clock gates stand behind a wrapper on ICGx1 with their test enable
driven by ``scan_en``. In shift mode all clock gates are therefore open and
the scan flops shift on ``clk`` at 10 ns.

The unit has 20 chains, listed below.

==========  ==========  =====================================================
chains      count       path
==========  ==========  =====================================================
4i to 4i+3  4 per lane  from a flop of lane i's port block, through lane i,
                        to another flop of that port block
16 to 19    4           through the top
==========  ==========  =====================================================

Each lane chain starts in a head flop and ends in a tail flop of its port
block, so every lane scan port faces a register of the top and all of
``scan_out`` is driven by top registers. The head and tail flops are plain
flops, because they pass the chain's bit on D in both modes. The reset
synchronizers are not on any chain.

12 Ports and budgets
====================

12.1 Unit ports
---------------

Each interface of the unit has one budget, which holds for its inputs and its
outputs. The front end and the load-store unit are balanced to the unit's
clock insertion delay, so a budget is the time used outside the unit. What
remains inside is the period less the budget and the 33 ps of setup
uncertainty, as listed below.

===================  ========  ==========  =========  ========================
interface            edge      budget      clock      inside the unit
===================  ========  ==========  =========  ========================
dispatch             west      500 ps      clk        1,111 - 500 - 33 = 578 ps
completion           west      445 ps      clk        1,111 - 445 - 33 = 633 ps
load data            south     555 ps      clk        1,111 - 555 - 33 = 523 ps
store data           south     555 ps      clk        1,111 - 555 - 33 = 523 ps
AXI4-Lite            east      1,100 ps    axi_clk    2,222 - 1,100 - 33 = 1,089 ps
other                south     555 ps      clk        1,111 - 555 - 33 = 523 ps
all ports, shift               4 ns        clk        10,000 - 4,000 - 33 = 5,967 ps
===================  ========  ==========  =========  ========================

The group "other" holds ``aclken``, ``scan_en``, ``scan_in`` and
``scan_out``. In the limits each port is driven by BUFx4_ASAP7_75t_L and
loaded with 5 fF.

The top's sign-off times the lanes by their views. In the whole sign-off
runs of a clean checkout of commit 27188f7 it meets setup at SS with
+79.1 ps and hold at FF with +8.3 ps. The project's flat timing check of the
same layouts, with every lane's extracted wires, meets setup at SS with
+60.0 ps and hold at FF with +5.5 ps in both modes. The worst hold path at FF lies inside a lane, so
the lane's own +5.5 ps sets it.

The flat timing check also fails when a register or macro clock pin has no
clock arrival in the mode, when the timer lists an unclocked pin, a loop or
a generated clock without a source, and on any unconstrained endpoint but
an input that nothing reads. The four AXI4-Lite byte-offset inputs are the
only such inputs. Every one of the 31,600 clock pins is timed in both modes
(record "Flat timing: timing coverage").

Flat timing reads hold at the top's input registers a few picoseconds worse
than the top alone, because the lanes' registers move the mean clock arrival
that the port delays count from. With a hold margin of 2 ps in the top's
repair, flat timing missed hold at FF by up to 1.2 ps on ``ld_data`` bits
into the load registers of port blocks 0 and 1 and on ``aclken`` into two
AXI4-Lite registers. The top's repair therefore keeps 10 ps of hold
margin.

12.2 Lane ports
---------------

Each lane port except ``clk`` is registered inside the lane and faces a
register of its port block, placed directly below it. One lane constraint set
serves all four instances. Its first budget gave 40% of the period
(444 ps) to the top side of every port, with no minimum delay, and took the
clock's source latency at the lane pin as the planned trunk share of 250 ps.
It was rebudgeted once, from the flat timing check of the assembled unit
with the extracted wires of both levels (the layouts of the whole sign-off
runs at commit a5ee8d9, record "Lane port rebudget").

Each budget counts from the lane's mean clock arrival. The maximum of an
interface is the latest outside delay that flat timing measured at SS in
any of the four instances, with a margin added. The minimum is the
earliest outside delay at SS or FF, with a margin taken off. The margins
are derived below.

=======================================  ======================================
margin                                   derivation
=======================================  ======================================
clock window, both                       20 ps, the top's registers may lie
                                         anywhere within 20 ps of the lanes'
                                         mean arrival (section 15)
extraction and OCV, maximum              5% of the outside delay
growth at ECO, maximum                   5% of the outside delay
extraction and OCV, minimum              5 ps, about 10% of the earliest
                                         input arrival
maximum budget                           latest + 20 ps + 10%, rounded up to
                                         5 ps
minimum budget                           earliest - 25 ps, rounded down to
                                         5 ps
=======================================  ======================================

The budgets of the functional mode and the instance that set each are
listed below in ps. An output's outside delay is the period less the setup
uncertainty less the latest required time at the lane pin, and its minimum
is the hold requirement that the port block's register sets at the pin,
less the hold uncertainty, both counted from the lanes' mean.

==============  ===  ======  ==========================  ======  ======  ==========================  ======
interface       dir  latest  set by                      max     early   set by                      min
==============  ===  ======  ==========================  ======  ======  ==========================  ======
micro-op        in   226.6   ``u_lane0`` ``uop_scalar``  270     41.9    ``u_lane2`` ``uop_scalar``  15
load-write      in   198.2   ``u_lane3`` ``ldw_valid``   240     43.0    ``u_lane2`` ``ldw_preg``    15
mask            in   221.2   ``u_lane3`` ``msk_bits``    265     43.4    ``u_lane2`` ``msk_tag``     15
store-credit    in   114.3   ``u_lane2`` ``std_credit``  150     45.4    ``u_lane1`` ``std_credit``  20
control         in   172.7   ``u_lane0`` ``scan_in``     210     45.0    ``u_lane2`` ``scan_in``     20
credits         out  198.3   ``u_lane2`` ``crd_alu``     240     -7.7    ``u_lane1`` ``crd_load``    -35
store           out  184.5   ``u_lane2`` ``std_data``    225     -31.4   ``u_lane1`` ``std_data``    -60
compare         out  194.5   ``u_lane3`` ``cmp_bits``    235     -26.1   ``u_lane1`` ``cmp_bits``    -55
completion      out  194.7   ``u_lane3`` ``done_valid``  235     27.1    ``u_lane1`` ``done_valid``  0
scan            out  150.6   ``u_lane2`` ``scan_out``    190     -63.6   ``u_lane3`` ``scan_out``    -90
==============  ===  ======  ==========================  ======  ======  ==========================  ======

The end lanes set most maximum budgets, because their micro-op and mask
wires run farthest across the strip. A negative minimum at an output means
that the port block's register samples later than the lanes' mean, so the
lane must hold its output for that long after its own edge. Under the
first budget of 0 ps the lane was held to none of it, and only its own
clock-to-output delay covered the top's hold. The shift mode keeps 4 ns
of maximum budget on every port, because its period is 10 ns, and takes
the minimum budgets of the functional mode, because the same wires and
registers carry them.

The inside of the lane gains what the maximum budgets give back. A micro-op
input now has 1,111 - 270 - 33 = 808 ps inside the lane, against 634 ps
under the first budget.

The clock's source latency at the lane pin is the latest trunk that the
clock check measured at SS (150.0 ps to ``u_lane0/clk``, section 15) with
10% added for a rebuilt tree, 165 ps. It enters only the lane's insertion
figures, because the port budgets and the register paths count from the
lane's own registers.

The lane was closed with the rebudgeted set and the top rebuilt on its
views. The flat timing check of the new layouts then compared every port
of every instance with the new budgets in both modes (record "Lane port
budget slack", the table after the rebudget, beside the one before it). On
the layouts of commit d89ed2f the set held in 269 of the 272 entries: the
store credit into lane 0 took 196.3 ps of its 150 ps, because the top
placed its register 49 um east of the lane pin, and lane 0's completion
valid was captured 6.8 ps before its 0 ps minimum allowed. The top's flow
timed the lanes by their own views and so did not hold its side of the
ports to the budgets. Section 12.3 describes how it does now. On the
layouts of commit 7256b2a, with the sign-off runs' extracted wires, the set
holds in all 272 entries, and the budgets were not changed a second time
(record "Top placed and routed against the lane budgets").

12.3 Budgets in the top's flow
------------------------------

The top's flow places, repairs and routes against a budget view of the lane,
made from the lane's own view of each corner by ``flow/lane/budget_view.py``.
It keeps the view's pins, capacitances, output slews and clock-pin groups,
and sets every setup, hold and clock-to-output table to a constant that the
budgets give. The lane's views step writes the mean clock arrival at the
lane's registers, late and early, for each corner, with the clock pin at the
slew that the top's tree gives it (30, 22 and 17 ps at SS, TT and FF). With
T the period, I the mean arrival, U the clock uncertainty and d the top's
cell derate:

=======================  ===================================================
table                    constant
=======================  ===================================================
input setup              T - I(late) - maximum budget - U(setup, top)
input hold               I(early) + minimum budget - U(hold, top)
output, late             (I(late) + T - U(setup, lane) - maximum budget) / d(late)
output, early            (I(early) + U(hold, lane) - minimum budget) / d(early)
=======================  ===================================================

The top then times each lane port exactly as flat timing compares it with
its budget: an input must arrive within its maximum budget of the lanes'
mean and no earlier than its minimum, and an output leaves the lane at the
latest and earliest times that the lane's constraints allow. With ideal
clocks, before the top's tree stands, the router's timer places the lane's
clock pin early by the view's tree latency at zero slew (its maximum for a
late launch and a hold capture, its minimum for an early launch and a setup
capture). The ideal view used up to placement adds that shift back, so that
the budgets count from the same ideal edge as the top's registers.

Sign-off, flat timing and the hand-off read the lane's own views. Since the
lane meets its side of each budget in its own sign-off, a top that meets
the budget views meets flat timing at every lane port, with the lane's
inside slack to spare.

13 Floorplan
============

13.1 Outline
------------

The four lanes sit in a row along the north edge of the core, all in
orientation R0, separated by channels of 6.102 um that hold no cells. The
top logic and the dispatch buffer macros form a strip of 38.07 um along the
south edge. The core lies 4.050 um inside the north and south die edges,
4.176 um inside the west edge, which puts lane 0 on the lane pin grid, and
4.086 um inside the east edge.

The outline was derived at RTL freeze from the synthesized area of the lane
and the height of the upright dispatch buffer macros (Shendi-VXU outline).
The growth at placement was measured on the first placed lane. The
derivation is listed below.

=================================  ==========================================  ======================
figure                             derivation                                  value
=================================  ==========================================  ======================
lane cells, synthesized            24,757 cells                                4,013.1 um2
scan flops swapped in              7,056 x 0.0729                              514.4 um2
lane cells after placement         (4,013.1 + 514.4) x 1.034                   4,681.4 um2
lane macros                        3 x 8.36 x 28.0                             702.2 um2
lane core at 54%                   (4,681.4 + 702.2) / 0.54                    9,970 um2
lane core                          1,687 sites x 405 rows                      91.098 x 109.350 um
lane                               core and one row above and below            91.098 x 109.890 um
row of lanes                       4 x 91.098 + 3 x 6.102                      382.698 um
strip                              33.630 + 1.200 + 12 x 0.270, 141 rows       38.070 um
die width                          382.698 + 4.176 + 4.086                     390.960 um
die height                         4.050 + 38.070 + 109.890 + 4.050            156.060 um
aspect                             390.960 / 156.060                           2.51
top strip at 52%                   2,708 / 0.52 / 382.7                        about 14 um
=================================  ==========================================  ======================

The strip is an upright macro's height (33.630 um, on the M4 grid 0.030 um
above the core edge), its halo to the first row and twelve rows for the
registers under lane 0's pins. The top's cells and macros at RTL freeze
(2,708 um2) would fill a strip of only about 14 um at its 52% target, so the
top's utilization is a listed miss.

The top's utilization is the area of its cells and macros over the core area
outside the lane outlines and channels, which is the strip. The sign-off
command's figure counts the lanes as macros and is not this one. The
utilization aimed at and reached in the layouts of the whole sign-off runs
at commit a5ee8d9 is listed below.

=======  ======  ===============  ==========================
level    aim     after placement  after routing
=======  ======  ===============  ==========================
lane     54%     54.0%            57.7%
top      52%     19.8%            21.3%, a listed miss
=======  ======  ===============  ==========================

The figures after placement are those of the flow's placement report. The
lane's figure after routing is its cell area after routing and its macros
over its core, (5,048.3 + 702.2) / 9,961.6. It lies above the 54% aimed at,
because the clock tree and the hold and port buffers are added after
placement. The top's figure after routing is (2,266.4 + 842.7) / (382.698 x
38.07), its cells after routing and its macros over the strip.

13.2 Top strip
--------------

The three dispatch buffer macros stand upright, 8.36 um wide and 33.6 um
tall, flush with the strip's south edge at its west end. From west to east
the west end holds the items listed below.

============================  ==========  ==============================================
item                          width       content
============================  ==========  ==============================================
dispatch band                 12.96 um    dispatch input registers, completion tag
                                          read-ahead, completion merge
pin channel                   4.32 um     no rows
high copy                     8.36 um     micro-op bits 127:64, R0, pins west
low copy                      8.36 um     micro-op bits 63:0, MY, pins east, back to
                                          back with the high copy
pin channel                   4.32 um     no rows
steering band                 12.96 um    steering and its read-ahead
pin channel                   4.32 um     no rows
scalar copy                   8.36 um     scalar operands, R0, pins west
============================  ==========  ==============================================

Every pin edge looks onto a channel without rows. The macros stand on a
multiple of 0.048 um in y, so that their pins meet the M4 tracks, and the
scalar copy stands on the same phase of the M5 tracks as the high copy. The
rows above the macros hold the registers under lane 0's pins, so port block 0
stands partly over the macros. A port block sits under each lane and holds
that lane's micro-op, load, mask, credit and scan head and tail registers and
its store FIFO. The mask unit sits at the strip's centre, between lanes 1 and
2, and the AXI4-Lite registers at the east end.

The top routes signals on M2 to M7. The macros block M1 to M4, so every wire
that crosses them runs on M6 and drops to M4 beside them. The pin channels
were widened from 2.16 um to 4.32 um for those drops, and the global route
holds back a fifth of each layer's tracks to spread them (record "Top clock
tree, routing and GDS"). The steering sits between the two copies that it
reads, so the dispatch buffer's read data do not cross the strip and only
the steering's broadcast does.

The macros were first turned on their side, to fit a strip of about
17.5 um. That was given up after two routing attempts of one turned macro
(record "Turned dispatch buffer macro: routing trial"). The first left 98 pins
without access, because the pins lay 2 nm off the M4 tracks. On the grid,
every pin was reached but 168 violations remained, all at the pin row. The
cause lies in the macro's own geometry. Its M4 supply stripes end 24 nm from
the pin edge, and a turned macro has all its pins on one M4 track, which only
the kit's single V4 via can reach. The via's M4 landing then breaks the
wide-metal, end-of-line and corner spacing at every pin, in every turned
orientation and at every offset.

A third attempt escaped each turned pin on M4 straight out of the macro, to
a V4 clear of the stripe ends (record "Turned dispatch buffer macro: pin
escape trial"). A stub as wide as the pin is wrong-way M4 that both the
router and the sign-off deck refuse (M4 shapes must be at least 44 nm wide
and must not bend), and a stub as wide as the via landing breaks the LEF's
spacing to the stripe ends. The router also removed every stub when it
routed. With three attempts failed on the macro's pin row, the macros stand
upright, which was the planned fallback, and the top's utilization and the
unit's die area stay below their targets.

13.3 Lane
---------

The register file macros stand in the lane's northern part, flush with its
edges. Copies A and B are stacked against the west edge (MY, pins east) over
about 56 um, and copy C stands against the east edge (R0, pins west). Copy B
stands 0.080 um under copy A, the first M4 grid point that keeps the 0.072 um
wide-metal spacing between their M4 obstructions (record "Lane clock tree,
routing and views"). The operand registers, bypass, ALU and multiplier lie
between the copies, with the queues and the select near the read address
pins. The port registers form a band along the south edge.

13.4 Pins and layers
--------------------

The pins are placed as listed below. West and east pins lie along the
strip's 38.07 um, where their registers are. The load and store bytes 8i to
8i+7 and the scan ports of lane i lie under that lane. The tracks are counted
along the edge at the layers' pitches, over the strip's height, the die's
width and the lane's width.

============================  =========  ========  ======  =======================
group                         edge       layers    pins    tracks
============================  =========  ========  ======  =======================
dispatch, completion          west       M4, M6    212     793 on M4, 594 on M6
AXI4-Lite                     east       M4, M6    106     793 on M4, 594 on M6
load, store, other, resets    south      M5, M7    566     8,145 on M5, 6,108 on M7
``clk``                       south      M5        1       centre of the edge
lane ports, at the lane       south      M3, M5    256     2,530 on M3, 1,897 on M5
============================  =========  ========  ======  =======================

The lane's count includes its ``clk`` pin, which sits near the centre of its
south edge. The lanes route signals on M2 to M6 and the top on M2 to M7. M8
and M9 carry power.

14 Power
========

M8 and M9 carry the top's supply mesh over the whole die, every 10.8 um for
each net, and the top's supply pins lie on M9. M7 straps every 10.8 um join
the mesh to the lanes' M6 straps and to the strip's M6 straps. The strip's
M5 straps stand every 4.32 um for each net, so that every cell lies within
2.16 um of a strap of its net. The rows over the dispatch buffer macros keep
a strap of each net every 10.8 um, because their M2 and M4 tracks carry every
wire across the west end, and the pin channels, which hold no rows, get no
M5 straps. In the lane, the M5 straps stand every 4.32 um and the M6 straps
every 8.64 um, and each register file macro has its own M5 straps every
2.16 um for each net, joined to its M4 stripes and to the M6 straps. The
lanes have their supply pins on M6.

Because the drops of the two levels add, the static IR-drop limit of 3% per
rail is shared out as 1.0% in the lane and 2.0% in the top. The drops were
measured with ideal supplies on each level's supply pins, in the whole
sign-off runs of a clean checkout of commit 27188f7. They are listed below.

==========  =====  ======  ==================  ==============================================
level       net    limit   drop                worst point
==========  =====  ======  ==================  ==============================================
lane        VDD    1.0%    0.748% (5.24 mV)    register file copy A
lane        VSS    1.0%    0.776% (5.43 mV)    register file copy B
top         VDD    2.0%    1.485% (10.39 mV)   load-write register of port block 0, in
                                               the rows east of the macros
top         VSS    2.0%    1.034% (7.24 mV)    low copy of the dispatch buffer
==========  =====  ======  ==================  ==============================================

The worst rails of the two levels add to 0.776% + 1.485% = 2.261% against
the 3% limit. The top's run counts each lane at the 28.53 mW of the lane's
own run, which gives 142.6 mW for the unit on the workload run. The macros'
power rests on estimates, so every drop that they cause is an estimate as
well. In the top's run of the record "Static IR drop of the top and the
lane", the lanes' own nodes read up to 8.2 mV on VDD, so the two levels add
to at most 13.4 mV (1.9%) at a lane's register file, inside the 3% limit.

15 Clock distribution
=====================

The clock port lies at the centre of the south edge, under the channel
between lanes 1 and 2. The tree reaches the clock pin near the centre of each
lane's south edge (x = 49.7, 146.9, 244.1 and 341.3 um) and the top's own
sinks. The budgets are listed below.

=================================  ========  ===================================
figure                             limit     share
=================================  ========  ===================================
insertion, port to any clock pin   590 ps    250 trunk + 320 lane + 20 top
trunk, port to a lane clock pin    250 ps    each instance
lane share from its clock pin      320 ps    each instance
skew within a lane                 80 ps     lane tree
skew across the hierarchy          100 ps    trunk 20 at most between lane pins
top registers                      20 ps     from the lanes' mean arrival
=================================  ========  ===================================

The lane flops arrive at most 250 + 320 = 570 ps after the port, so top
registers balanced within 20 ps of the lanes' mean arrive by 590 ps. The lanes
are identical, so when a lane uses its whole 80 ps of skew, the trunk's
arrivals at the four lane pins may differ by at most 100 - 80 = 20 ps.

The tree builder takes each lane as one sink at its latest register, as its
timing view gives it. The lane's own tree spreads its registers over about
20 ps, so the lanes' mean arrival lies about 10 ps before that sink, and
the builder lines the top's latest registers up with it. Each lane's clock
pin is therefore asked for 10 ps more latency, which the builder builds as
skew. The extracted wires still move the lanes against the top's own sinks
by up to 10 ps either way. A stage on the routed top (``eco``) then sets
the threshold flavour, LVT or RVT, of the leaf buffer in front of each lane
pin. A flavour keeps the cell's footprint and pins, so no wire changes. Of
the 16 combinations it keeps the one that centres the top's own sinks best
on the lanes' mean at SS with the lane pins within 15 ps of each other
(record "Top registers centred on the lanes' mean arrival"). The same stage
then swaps data cells to LVT on any path of the routed top under 5 ps of
setup, where the hold slack through the cell allows it (section 12.3,
record "Top placed and routed against the lane budgets").

The measured figures come from the project's clock check on the layouts of
the whole sign-off runs of a clean checkout of commit 27188f7. The check times both levels flat
with their extracted wires and counts late arrivals from the ``clk`` port of
the top, or from a lane's clock pin for the lane's own tree. Its limits bind
at SS, and TT and FF are reported. The figures are listed below in ps.

=================================  ======  ===============  ===============  ===============
figure                             limit   SS               TT               FF
=================================  ======  ===============  ===============  ===============
trunk to ``u_lane0/clk``           250     149.1            111.6            90.2
trunk to ``u_lane1/clk``           250     147.7            110.5            89.1
trunk to ``u_lane2/clk``           250     147.8            111.9            91.1
trunk to ``u_lane3/clk``           250     143.9            108.8            88.8
spread of the lane pins            20      5.2              3.1              2.3
lane's latest sink from its pin    320     211.6 to 212.7   154.7 to 155.5   122.3 to 122.9
skew within a lane                 80      20.7             16.6             14.6
lanes' mean arrival                        345.9            256.5            205.1
top's own sinks from the mean      20      -9.1 to +13.0    -10.2 to +7.3    -11.0 to +4.0
latest sink                        590     361.8            267.1            213.7
skew across the hierarchy          100     26.8             20.8             19.6
=================================  ======  ===============  ===============  ===============

Every limit is met at all three corners, and the clock check passes. The
top's own sinks leave 7.0 ps of their 20 ps limit at SS, where the first
layouts (commit a5ee8d9) left 0.6 ps and release 1.0 left 10.1 ps. The flow's
own estimate, by which the ECO stage picks the leaf flavours, read -10.3 to
+9.6 ps; the extracted lane trees move the latest of the top's sinks 3.4 ps
later. The lane's own clock check, which
times the lane alone from its pin, reads its latest sink at 226.0 ps and
its skew at 20.7 ps at SS. The trunk's latest arrival at a lane pin,
149.1 ps, lies under the 165 ps of source latency in the lane constraints.

One lane constraint set describes the lane in all four places, so each
lane pin's trunk must lie within the source latency that it assumes (165
ps at SS). From release 1.3 on, the ECO stage keeps only the leaf flavours
that leave every trunk within it, and the clock check judges each trunk
against the latency that ``constraints/lane_func.sdc`` states, beside the
250 ps budget. In the 1 GHz grade of release 1.2 the trunk to
``u_lane2/clk`` had reached 166.7 ps, and the check fails on that layout
(record "Power recovery", section 6). From release 2.0 on, the ECO stage
keeps every trunk 10 ps inside that latency by its own estimate, because
the sign-off extraction read the trunks of release 2.0's first build 5.1
to 10.0 ps later than the stage did (record "Power at the RTL").

With the trunks held there, the lanes cannot come later, and in that first
build the top's own sinks lay -4.9 to +20.0 ps from the lanes' mean at
900 MHz, on their limit. Where the stage's estimate of the own sinks comes
within 5 ps of the 20 ps limit, the ECO stage therefore also moves the
top's own tree earlier: the clock buffers that feed own sinks alone and
hang directly below a buffer that carries a lane trunk head the own tree's
branches, and each may take SLVT, again with no change to any wire. Of
the combinations that keep setup at SS to 5 ps, hold at FF to the top's
release 1.2 figure, the lane pins within 15 ps of each other and every
trunk within its limit, it keeps the one that centres the own sinks best.
In release 2.0 three of the four heads are SLVT at 900 MHz, and the own
sinks lie -10.3 to +13.5 ps from the lanes' mean; the 1 GHz grade lies
under the step's threshold (record "Top register window").

16 Speed grades
===============

The unit is built in two speed grades from the same frozen RTL, listed
below: up to release 1.3 the RTL frozen at commit a1b0e55, and from release
2.0 on the RTL of section 18, frozen at commit cde6212. The 1 GHz grade is
a new implementation of the released design, not a derivative: each level
is synthesized for the grade's period and taken through the same
floorplan, outline, macro placement, pin order, power grid, scan
architecture and scripts, and each netlist is proved equal to the RTL.

==============  =========  ===========  =======  ==========================  ==========================
grade           ``clk``    ``axi_clk``  shift    build                       sign-off configurations
==============  =========  ===========  =======  ==========================  ==========================
900 MHz         1,111 ps   2,222 ps     10 ns    ``make`` (``build/``)       ``lane``, ``vxu``
1 GHz           1,000 ps   2,000 ps     10 ns    ``make GRADE=1ghz``         ``lane-1ghz``, ``vxu-1ghz``
                                                 (``build/1ghz/``)
==============  =========  ===========  =======  ==========================  ==========================

Every other figure of this specification holds in both grades, in absolute
terms: the uncertainty of 33 ps for setup and 8 ps for hold; the outside
delays of 500 ps on dispatch, 555 ps on load and store data, 445 ps on
completion and 1,100 ps on AXI4-Lite, which are delays of the front end and
the load-store unit and do not shrink with the unit's clock; the clock
insertion of at most 590 ps, and 320 ps inside each lane instance; the skew
of 80 ps inside a lane and 100 ps across the hierarchy; the window of the
top's registers around the lanes' mean arrival; at most 25% SLVT cells;
the static IR drop of 1.0% in the lane and 2.0% in the top; setup at SS
with 5% OCV and hold at SS and FF; a mask path of at most 7 cycles and one
micro-op a cycle on the workload, with the bench clocked at the grade's
period.

The constraint files serve both grades. They take the period of ``clk``
from the environment variable ``VXU_GRADE`` (``900mhz``, the default, or
``1ghz``), which the build and both grades' sign-off configurations set. The
lane's port budgets (section 12.2) are the same in both grades: they are
outside delays in the top, not shares of the period, and the per-instance
budget table of the 1 GHz grade, built by the same flat timing check at
1,000 ps, has every entry met. The settings of the flow that differ by
grade are the build folder, the sign-off configurations, the bench period
and the file of the budget table, which stand in ``flow/grades.mk``, and
the hold margin of the top's repair after the clock tree, 10 ps in the
release and 13 ps in the 1 GHz grade, which stands with that stage's
settings in ``flow/vxu/backend.tcl``.

The register file macros' power is the locked estimate at 900 MHz (1.4 mW
for ``fakeregfile_64x64`` and 1.8 mW for ``fakeregfile_128x64``), and the
1 GHz grade's power and IR figures rest on it. Its IR drop with the macros'
power scaled to 1 GHz is given once, as an estimate, in the record of its
sign-off.

17 Power recovery
=================

Release 1.3 takes power off both levels at fixed RTL, in both grades, with
the measures planned from record "Power breakdown" (record "Power
recovery"):

- Flops with at least 45 ps of setup slack at SS after the clock tree take
  the RVT twin of their scan flop in the repair after the tree; the top's
  flops on paths to and from the lanes keep LVT, since those paths run in
  the windows of the lane port budgets.
- The top holds the wires into the lanes to 80 ps of slew through the
  lane's budget views, and its other nets to 118 ps, where up to release
  1.2 every net was held to 80 ps.
- The lane's hold repair may take the kit's delay cells.
- The ECO stage on each routed level swaps LVT data cells on hold paths
  under the repair's margin for their RVT twins where setup allows.

The goals of release 1.3, at most 27.55 mW a lane and 137.8 mW for the
unit on the workload at 900 MHz, stand in the release's sign-off
configurations and are not met; the measured figures are in the README.

The top keeps hold on the paths from its ``clk`` inputs with a margin of
its own, in both grades: on global routes, after the hold repair, each such
path under the repair's margin plus 20 ps takes the kit's delay cell of the
same width in place of its first buffer from the port, where setup allows
(record "Top hold margin on the input ports"). The routed tree moves the
port blocks' clock against the register that the port delays count from
by up to 13 ps after global routing, so the repair's own margin did not
reach sign-off on these paths.

18 Power at the RTL
===================

18.1 Measures
-------------

Release 2.0 takes power off both levels in the RTL, at the causes that the
record "Power breakdown" finds in release 1.2 and that the record "Power
recovery" (section 5) leaves to the RTL: the clock pins of the flops that
run every cycle, the data pins of the gated queue and load buffer entries,
and the multiplier, which follows the pipe's operands on every operation.
Function, ports, latencies, throughput, pipeline stages, memories and the
sizing parameter do not change. The RTL of release 2.0 is frozen at commit
cde6212.

Every new gate is an instance of the clock gate wrapper, with ``scan_en``
on its test enable like the gates of release 1.0, so every gated flop is
clocked in scan shift. A gate's enable is exactly the condition on which
release 1.3 loaded the register through a multiplexer in front of its data
pin, or a superset of it under which the multiplexer stays, so every gated
register holds the value that it held in release 1.3 on every cycle. A
gated register with a reset value has the reset in its gate's enable.

The power goals are judged on the workload run of the bench: eight LOADs,
then 4,556 independent adds at one micro-op a cycle into every lane, all
of them to the ALU queue, then 16 STOREs. Between load beats the bench
drives a new random word on ``ld_data`` in every cycle.

The measures of the release are listed below. The saving of each is the
estimate of the plan at 900 MHz, from the flow's own power of release
1.3's final layouts on the workload's activity (``make power-lane``,
``make power-vxu`` and ``flow/common/power_banks.py``), as explained after
the table. The measured figures are in record "Power at the RTL".

==  ==========================  ======================================  =============================================  ===========  ==============================
id  measure                     line of the breakdown                   where it acts                                  saving (mW)  cost
==  ==========================  ======================================  =============================================  ===========  ==============================
P1  multiplier operand          lane unit "multiplier": 4,003 cells,    ``vxu_mul``: both operands ANDed with the      1.2          128 AND2, one gate on the EX
    isolation                   1.624 mW; it follows the operands of    multiply's valid in front of the byte                       to M1 path
                                every micro-op                          multipliers. The second pass of a 32-bit
                                                                        multiply takes its bytes from the hold
                                                                        register as before.
P2  multiply register gates     lane "flops": 4.532 mW, 2,856 flops     ``vxu_mul``: byte products and hold register   0.65         5 gates
                                running every cycle; these banks load   behind one gate (valid or second pass), the
                                only during a multiply                  product sum behind one (M2 valid, in both
                                                                        passes); ``vxu_lane_pipe``: the M1, M2 and
                                                                        M3 ride-along registers, each behind one
                                                                        (EX multiply, M1 valid, M2 valid of a
                                                                        32-bit multiply)
P3  lane mask slice gate        as P2; the eight 14-bit mask slices     ``vxu_lane_pipe``: 112 flops behind one gate   0.12         1 gate
                                load only on a mask broadcast           (mask valid or reset)
P5  queue write bus split       lane "select and queues": 2.885 mW;     ``vxu_lane_select``: the allocation word       0.3          about 180 AND2, one gate on
                                the broadcasts into all 40 entries      reaches each queue's 20 entries through an                  the port register to entry
                                are the lane's nets of most switching   AND with that queue's bit, so the entries of                data path, outside the wakeup
                                power (37 to 44 loads each)             the queue not written keep still                            and select loop
P6  top load-write register     top "port blocks": 4.026 mW; bus        ``vxu_port_block``: ``ldw_preg_q`` and         0.4 top,     70 AND2 a block, one gate on
    isolation                   "256-bit load data into the four        ``ldw_data_q`` (70 flops a block) load zeros   0.15 a lane  the load data path
                                lanes"; the lanes' load-write           between beats (the slice ANDed with the beat
                                registers and load buffer entries       taken), so that the lanes' load-write inputs
                                                                        change only with a beat
P8  top mask unit gates         top "mask unit": 1,347 cells, 0.410     ``vxu_mask_unit``: each of the eight 32-bit    0.32         9 gates
                                mW, nearly all internal                 mask registers behind one gate (a hit for its
                                                                        tag in the input register, or reset), the
                                                                        input width and bits registers (40 flops)
                                                                        behind one (a compare from any lane, or
                                                                        reset)
==  ==========================  ======================================  =============================================  ===========  ==============================

The internal power of the flops that a gate stops comes from the same
tables, bank by bank (``power_banks.py``): 1.09 uW a flop whose data pin
keeps still, and 1.69 uW for the top's load-write registers, whose data
pins follow ``ld_data``. P1 is the multiplier's power less its flops
(1.610 less 0.384 mW). P5 is half the internal power of the queue entry
fields (0.586 mW), since on the workload only the multiply queue keeps
still. P6 in the top is the load-write registers' data pin share (0.6 uW a
flop) and the load data bus into the lanes (0.27 mW in release 1.2), and
in a lane the lane's load-write registers' and load buffer entries' data
pin power. The clock tree's share and the gates' own power are left out.
The sum is about 2.4 mW a lane and 0.7 mW in the top, where
the goals ask for 0.61 and 0.40 mW at 900 MHz.

Candidates that were not taken are listed below, with the reason for each.

- The pipe's R2 and EX stage registers and the lane's micro-op port
  registers load on every valid micro-op, and the workload has one in every
  cycle, so a gate would stop nothing on it.
- The lane's load-write and mask port registers keep still between load
  beats with P6, so they draw their 87 clock pins a lane alone, about 0.09
  mW a lane, and a gate would take its enable straight from a lane input.
- The lane's store data register (P4 of the plan, 64 flops, about 0.07
  mW): behind a gate its flops came 6 ps after the lane's mean arrival
  instead of 5 ps before it, and the top's setup on ``std_data`` into the
  port blocks fell to +5.5 ps, under the release's +15 ps.
- The store FIFO of each port block (P7 of the plan, 256 flops a block,
  1.11 mW) and the load-write registers behind a gate (P6 as planned): the
  port blocks' gated flops spread across each lane's width, their subtrees
  ran deep, and the top's tree then put a lane trunk over the 165 ps that
  the lane constraints assume, or the top's registers outside their window
  of 20 ps, in seven of eight builds at 900 MHz and in all three at 1 GHz.
  Without them, release 1.3's tree settings met both in both grades.
- The top's store data registers from the lanes (64 flops a block) keep
  still between stores, because each lane's ``std_data`` holds its value,
  and a gate there would take its enable from the lane's ``std_valid``
  output, whose flat setup slack was as low as +52.2 ps at 900 MHz in
  release 1.3, less the gate's earlier clock.
- The dispatch buffer's write registers and read-ahead entries load on
  every accepted micro-op, one a cycle on the workload.

18.2 Timing of the measures
---------------------------

P1, P5 and P6 each add one gate to a data path: the EX to M1 byte
products, the port register to the queue entries' fields, and the load
data into the port blocks, where the beat taken reaches 280 AND gates
within the load data budget of section 12.1 (523 ps inside the unit at
900 MHz, 412 ps at 1 GHz). A gate's clock arrives ahead of its flops' by
the gate's delay and the subtree behind it, which its enable path loses;
the enables of P2, P3 and P8 come from registers of the same clock.

No gate lies on the trunk to a lane's clock pin, but the lane's tree,
which the gates deepen by about 15 ps, sets the latency that the top's tree
builds against, so each trunk is judged against the 165 ps of source
latency that the lane constraints assume. No gated bank faces a lane port.
The mask unit's 296 gated flops count in the top registers' window of 20
ps around the lanes' mean arrival, and the lane's flops behind P2 and P3
in its insertion of 320 ps and skew of 80 ps.

The AXI4-Lite counters take their events from the dispatch end of the
strip, 365 um from the AXI4-Lite registers, in one ``clk`` cycle. Each
counter forms its +1 and +2 sums from its own value, and the events only
select one, so that the path from the far end passes a multiplexer
rather than the counter's carry chain. The sums are those of release 1.3.
