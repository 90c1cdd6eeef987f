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
placed cells               about 114,500 (4 x 25,000 lane, 14,500 top)
SRAM macros                15 (12 in the lanes, 3 in the top)
issue queue entries        20 per queue and lane, accepted from 16 to 28
micro-ops held             at most 128
=========================  ===============================================

Lane i holds bytes 8i to 8i+7 of each vector register, so for 8-, 16- and
32-bit elements it holds elements 8i to 8i+7, 4i to 4i+3 and 2i to 2i+1. No
operation moves data between lanes, except compare results, which pass
through the mask unit. A load beat's bytes 8i to 8i+7 go only to lane i, and a
store beat's bytes 8i to 8i+7 come only from lane i.

Throughput is measured by the testbench as ``FIGURE uops_per_cycle``, the
micro-ops accepted over 4,096 cycles after the pipeline fills, divided by
4,096, with a stream of independent adds, all outputs ready and all credits
returned. It must be at least 1.0.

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
these budgets are estimates. Local clock skew between the registers of a loop
comes out of them and is measured at the first placement.

======================  ==============================  ========  ===========
path                    derivation                      budget    measured
======================  ==============================  ========  ===========
select loop             (1,111 - 33) / 1.05             1,027 ps  see runs/
EX loop                 (1,111 - 33) / 1.05             1,027 ps  see runs/
R1 to macro address     (1,111 - 33 - 50) / 1.05        979 ps    see runs/
macro data to R2        (1,111 - 33 - 240) / 1.05       798 ps    see runs/
======================  ==============================  ========  ===========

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

A load beat is accepted at the unit's load port when all four load buffers
have room. Its slice passes through the lane's port block into the lane's load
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
prints the select cycle minus E as a figure, with the compare's last lane in
lane 3 and the consumer in lane 0, for each pair of element widths.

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
them is an estimate. For IR analysis each 64x64 macro draws 1.4 mW and each
128x64 macro 1.8 mW at 900 MHz, which are also estimates.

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

The design has full scan. ASAP7 SDFH flops are swapped in after synthesis,
and the clock gates stand behind a wrapper on ICGx1 with their test enable
driven by ``scan_en``. In shift mode all clock gates are therefore open and
the scan flops shift on ``clk`` at 10 ns.

The unit has 20 chains, listed below.

==========  ==========  =====================================================
chains      count       path
==========  ==========  =====================================================
4i to 4i+3  4 per lane  through lane i, ending in a flop of its port block
16 to 19    4           through the top
==========  ==========  =====================================================

Each lane chain ends in a top scan flop in its port block, so all of
``scan_out`` is driven by top registers. The reset synchronizers are not on
any chain.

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

12.2 Lane ports
---------------

Each lane port except ``clk`` is registered inside the lane and faces a
register of its port block, placed directly below it. One lane constraint set
serves all four instances. It sets the clock's source latency at the lane's
clock pin to the top's 250 ps share of insertion delay, and its first budget
gives 40% of the period to the top side of each port, as derived below.

=====================================  ====================================
figure                                 value
=====================================  ====================================
outside the lane, each direction       0.4 x 1,111 = 444 ps
inside the lane, after uncertainty     1,111 - 444 - 33 = 634 ps
=====================================  ====================================

The budget is set once again from flat timing of the assembled unit with
extracted parasitics. Each lane port's slack in each instance is reported
against its budget before and after that rebudget (measured, see runs/).

13 Floorplan
============

13.1 Outline
------------

The four lanes sit in a row along the north edge, all in orientation R0,
separated by 6 um channels that hold no cells. The top logic and its macros
form a strip along the south edge. A margin of 4 um lies between the core and
each die edge.

The sizes below are derived from cell counts at about 0.13 um2 a cell with
scan flops. They are estimates, and are derived again from the first
synthesized area before the outline joins the limits at RTL freeze.

=====================================  ==========================================  ===========
figure                                 derivation                                  measured
=====================================  ==========================================  ===========
lane cells                             25,000 x 0.13 = 3,250 um2                   see runs/
lane macros                            3 x 8.36 x 28.0 = 702 um2
lane outline at 54%                    (3,250 + 702) / 0.54 = 7,320 um2            see runs/
lane size                              72 um x 100 um = 7,200 um2, 54.9%           see runs/
row of lanes                           4 x 72 + 3 x 6 = 306 um
top cells                              14,500 x 0.13 = 1,885 um2                   see runs/
top macros                             3 x 8.36 x 33.6 = 843 um2
top area at 52%                        (1,885 + 843) / 0.52 = 5,246 um2            see runs/
strip height                           5,246 / 306 = 17.1 um, planned at 17.5 um   see runs/
top utilization at 17.5 um             2,728 / (306 x 17.5) = 51%                  see runs/
die width                              306 + 2 x 4 = 314 um
die height                             100 + 17.5 + 2 x 4 = 125.5 um, about 126
aspect                                 314 / 125.5 = 2.5
=====================================  ==========================================  ===========

The top's utilization is the area of its cells and macros over the core area
outside the lane outlines and channels, which is the strip. The sign-off
command's figure counts the lanes as macros and is not this one.

13.2 Top strip
--------------

The three dispatch buffer macros are rotated to lie 33.6 um wide and 8.36 um
tall. They are abutted side by side, 100.8 um in all, flush with the strip's
south edge at its west end, near the dispatch input registers. Their pins face
north into the logic, which needs R270 or a mirrored R90, since plain R90 turns
the pin edge south. The 9.1 um above them hold about 33 rows of 0.27 um.

The mask unit sits at the strip's centre, between lanes 1 and 2. A port block
sits under each lane and holds that lane's micro-op, load, mask, credit and
scan-end registers and its store FIFO. The completion merge is at the west end
and the AXI4-Lite registers at the east end.

Horizontal routing in the strip (M2, M4 and M6 over 17.5 um, with M4 blocked
over the macros) is its scarcest resource, so the widest buses stay short. The
dispatch input ends at the west end, and only the steering's broadcast crosses
the strip. The macros block M1 to M4 only, so the load and store pins under
lane 0 reach their port block on M5 and M7 over the macros.

The rotated macros carry the floorplan's main risk. Their M4 pins then lie on
a horizontal edge and are reached by M5 from above, and their M4 supply
stripes run vertically. One rotated macro is placed and routed with strip
logic before the rest of the top is built. If three well-founded attempts
fail, the macros stand upright in a taller strip and the top's utilization is
reported as a miss.

13.3 Lane
---------

The register file macros stand in the lane's northern part, flush with its
edges. Copies A and B are stacked against the west edge (MY, pins east) over
56 um, and copy C stands against the east edge (R0, pins west). The operand
registers, bypass, ALU and multiplier lie between them, with the queues and
the select near the read address pins. The port registers form a band along
the south edge.

13.4 Pins and layers
--------------------

The pins are placed as listed below. West and east pins lie along the
strip's 17.5 um, where their registers are. The load and store bytes 8i to
8i+7 and the scan ports of lane i lie under that lane. The tracks are counted
along the edge at the layers' pitches.

============================  =========  ========  ======  =======================
group                         edge       layers    pins    tracks
============================  =========  ========  ======  =======================
dispatch, completion          west       M4, M6    212     364 on M4, 273 on M6
AXI4-Lite                     east       M4, M6    106     364 on M4, 273 on M6
load, store, other, resets    south      M5, M7    566     6,541 on M5, 4,906 on M7
``clk``                       south                1       centre of the edge
lane ports, at the lane       south      M3, M5    250     2,000 on M3, 1,500 on M5
============================  =========  ========  ======  =======================

The lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power.

14 Power
========

M8 and M9 carry the top's supply mesh over the whole die. M7 straps join it
to the lanes' M6 straps, and the lanes have their supply pins on M6. Because
the drops of the two levels add, the static IR-drop limit of 3% per rail is
shared out as 1.0% in the lane and 2.0% in the top.

The macro power used for IR analysis comes to 3 x 1.4 = 4.2 mW a lane and
3 x 1.8 = 5.4 mW in the top, 22.2 mW in all. The measured drops are recorded
in runs/.

15 Clock distribution
=====================

The clock port lies at the centre of the south edge (x = 157 um). An
H-shaped trunk reaches the clock pin at the centre of each lane's south edge
(x = 40, 118, 196 and 274 um). Along the H, each lane pin lies 117 um of
horizontal trunk from the port. The budgets are listed below.

=================================  ========  ===================================  ===========
figure                             limit     share                                measured
=================================  ========  ===================================  ===========
insertion, port to any clock pin   590 ps    250 trunk + 320 lane + 20 top        see runs/
lane share from its clock pin      320 ps    each instance                        see runs/
skew within a lane                 80 ps     lane tree                            see runs/
skew across the hierarchy          100 ps    trunk 20 at most between lane pins   see runs/
top registers                      20 ps     from the lanes' mean arrival         see runs/
=================================  ========  ===================================  ===========

The lane flops arrive at most 250 + 320 = 570 ps after the port, so top
registers balanced within 20 ps of the lanes' mean arrive by 590 ps. The lanes
are identical, so when a lane uses its whole 80 ps of skew, the trunk's
arrivals at the four lane pins may differ by at most 100 - 80 = 20 ps.
