.. ==========================================================================
.. interface.rst : ports, micro-ops and registers of Shendi-VXU
.. ==========================================================================

==============================
Shendi-VXU interface reference
==============================

1 Unit ports
============

Shendi-VXU (module ``vxu``) takes renamed vector micro-ops from the core's
vector front end, takes load data from and gives store data to the vector
load-store unit, reports in-order completions to the commit logic and has a
32-bit AXI4-Lite register interface. Every signal is active high except the
two resets. All ports except ``rst_n``, ``aresetn`` and the AXI4-Lite group are
sampled or launched on the rising edge of ``clk``. The AXI4-Lite group is
sampled and launched on the rising edges of ``clk`` at which ``aclken`` was
high in the cycle before (the rising edges of the 450 MHz clock).

The unit's ports are listed below.

=====================  =====  =====  ============================================
port                   dir    width  function
=====================  =====  =====  ============================================
``clk``                in     1      core clock, 900 MHz
``rst_n``              in     1      core domain reset, active low, asynchronous
``aresetn``            in     1      AXI4-Lite domain reset, active low,
                                     asynchronous
``aclken``             in     1      high in each core cycle that ends with a
                                     rising edge of the 450 MHz clock
``scan_en``            in     1      scan shift enable, 0 in functional mode
``scan_in``            in     20     scan chain inputs (chains 4i..4i+3 run
                                     through lane i, chains 16..19 through the
                                     top)
``scan_out``           out    20     scan chain outputs
``disp_valid``         in     1      a micro-op is offered
``disp_ready``         out    1      the unit accepts it on this edge
``disp_uop``           in     128    the micro-op (section 2)
``disp_scalar``        in     64     scalar operand of the micro-op
``cmpl_valid``         out    1      one completion this cycle
``cmpl_data``          out    16     completion tag of the oldest micro-op
``cmpl_credit``        in     1      one completion credit returned
``ld_valid``           in     1      a load beat is offered
``ld_ready``           out    1      the unit accepts it on this edge
``ld_preg``            in     6      destination physical register of the beat
``ld_data``            in     256    load data; bytes 8i..8i+7 go to lane i
``st_valid``           out    1      a store beat is offered
``st_ready``           in     1      the load-store unit takes it on this edge
``st_data``            out    256    store data; bytes 8i..8i+7 come from lane i
``axi_awvalid``        in     1      AXI4-Lite write address valid
``axi_awready``        out    1      write address ready
``axi_awaddr``         in     12     write byte address
``axi_wvalid``         in     1      write data valid
``axi_wready``         out    1      write data ready
``axi_wdata``          in     32     write data
``axi_wstrb``          in     4      write byte strobes
``axi_bvalid``         out    1      write response valid
``axi_bready``         in     1      write response ready
``axi_bresp``          out    2      write response (OKAY or SLVERR)
``axi_arvalid``        in     1      read address valid
``axi_arready``        out    1      read address ready
``axi_araddr``         in     12     read byte address
``axi_rvalid``         out    1      read data valid
``axi_rready``         in     1      read data ready
``axi_rdata``          out    32     read data
``axi_rresp``          out    2      read response (OKAY or SLVERR)
=====================  =====  =====  ============================================

A transfer on a valid/ready pair takes place on each rising edge at which
both are high. A valid must stay high, with its data unchanged, until the
transfer. A ready may fall at any edge.

2 Micro-op format
=================

Every micro-op carries its fields in ``disp_uop`` as listed below. Bits that
are not listed are reserved. They are stored with the micro-op and have no
effect.

==========  ================  =================================================
bits        field             meaning
==========  ================  =================================================
3:0         ``op``            operation (section 3)
5:4         ``width``         element width: 0 is 8 bits, 1 is 16 bits, 2 is
                              32 bits; 3 is reserved and executes as 32 bits
11:6        ``vd``            destination physical register
17:12       ``vs1``           first source register (store data for STORE)
23:18       ``vs2``           second source register
24          ``use_scalar``    the second operand is ``disp_scalar`` (bits
                              w-1:0, repeated in every element) and ``vs2``
                              is not read
25          ``masked``        merge under mask register ``vm``
28:26       ``vm``            mask register read by a masked micro-op
31:29       ``md``            mask register written by a compare
37:32       ``vo``            old destination register: a masked micro-op
                              takes its masked-off elements from it
79:64       ``tag``           completion tag, returned on ``cmpl_data``
==========  ================  =================================================

The vector registers are 256 bits wide and are named by 6-bit physical
register numbers (64 registers). A register holds 32, 16 or 8 elements of 8,
16 or 32 bits. Element e of width w occupies bits w*e+w-1 to w*e. Lane i
holds bytes 8i to 8i+7 of every register.

There are 8 mask registers of 32 bits, named by a 3-bit mask tag. Mask bit e
belongs to element e at every width. After reset every mask register holds
all ones.

3 Operations
============

The operations are listed below. Arithmetic wraps modulo 2 to the power w.
The shift amount is the low log2(w) bits of the second operand's element.

=====  ===========  ======================================================  =====
op     name         result element e                                        queue
=====  ===========  ======================================================  =====
0      ADD          a + b                                                   ALU
1      SUB          a - b                                                   ALU
2      SLL          a shifted left by the amount                            ALU
3      SRL          a shifted right by the amount, zero fill                ALU
4      SRA          a shifted right by the amount, sign fill                ALU
5      MUL          low w bits of a * b                                     MUL
6      CMPEQ        mask bit e = (a == b)                                   ALU
7      CMPLT        mask bit e = (a < b), signed                            ALU
8      CMPLTU       mask bit e = (a < b), unsigned                          ALU
9      LOAD         register ``vd`` takes the load beat for ``vd``          ALU
10     STORE        register ``vs1`` is sent as one store beat              ALU
11-15  reserved     no effect; the micro-op completes                       ALU
=====  ===========  ======================================================  =====

In the table, a is element e of ``vs1`` and b is element e of ``vs2`` or the
scalar.

A masked ADD, SUB, SLL, SRL, SRA or MUL writes element e of the result into
``vd`` where mask bit e of ``vm`` is 1, and element e of ``vo`` (the register
that held the destination's previous value before renaming) where it is 0.
``vo`` is a third source: the micro-op waits for it like for ``vs1`` and
``vs2``. The ``masked`` bit of a compare, LOAD, STORE or reserved micro-op is
ignored.

Of the register and mask fields, a micro-op uses only these: ``vd`` for ADD
to MUL and LOAD, ``vs1`` for ADD to CMPLTU and STORE, ``vs2`` for ADD to
CMPLTU without ``use_scalar``, ``vm`` and ``vo`` for a masked ADD to MUL,
``md`` for a compare. The others are ignored and may hold any value.

A compare at width w sets mask bits 0 to 256/w-1 of ``md`` and clears the
bits above them.

4 Transfers and ordering
========================

4.1 Dispatch
------------

A micro-op is accepted on each edge with ``disp_valid`` and ``disp_ready``
high, together with its ``disp_scalar``. The unit holds at most 128 micro-ops,
from acceptance until their completion is sent. ``disp_ready`` is low while
128 micro-ops are held and while the core domain is in reset. With no other
stall the unit accepts one micro-op every cycle.

The front end renames registers and mask tags so that the unit sees no false
dependency. It reallocates a register or a mask tag only after every
micro-op that reads its old value, and the micro-op that wrote it, have
completed. A register is written by exactly one micro-op per allocation.

4.2 Completion
--------------

Completions are reported in the order of acceptance, at most one a cycle.
``cmpl_data`` is the micro-op's ``tag``. A micro-op completes when its result
is written in all four lanes (a compare when its mask bits have left every
lane, a STORE when its data has left every lane, a LOAD when its beat has
been selected for writing in every lane, after which any reader sees it).

The unit holds a credit counter that reset sets to 16. It sends a completion
only while the counter is above zero, decrements it with each completion and
increments it on each cycle with ``cmpl_credit`` high. The commit logic must
never return more credits than it has taken completions. While no credit is
returned, dispatch stops once 128 micro-ops are held, and nothing is lost.

4.3 Load data
-------------

Each load beat belongs to exactly one LOAD micro-op, whose ``vd`` equals
``ld_preg``. The beat may arrive before or after that micro-op is accepted at
dispatch, but only after every reader of the register's old value has
completed, and at most one beat per register may be outstanding. The LOAD
micro-op completes after its beat is written. Readers of ``vd`` that follow
the LOAD see the beat's data.

``ld_ready`` is high while the unit holds a credit for every lane's load
buffer. The credits return after the beats are written, so an idle unit takes
about five beats in six cycles (40 beats in 48 cycles; record "Load and
store beat rates").
It is low while the core domain is in reset.

4.4 Store data
--------------

Each STORE micro-op produces one store beat, in program order among stores.
``st_valid`` rises when all four slices of the oldest store are held. A
STORE's completion may be reported before or after its beat is taken.
With ``st_ready`` high, STOREs of registers that are already written leave
at about 0.44 beats a cycle, a rate set by the four store FIFO entries and
their credit loop: the 200th beat of 200 STOREs offered back to back leaves
459 cycles after the first is offered (record "Load and store beat
rates"). ``st_valid`` is low while the core domain is in reset.

5 AXI4-Lite registers
=====================

The registers are listed below. Addresses are byte addresses, and the low
two address bits are ignored. An access to an address not listed returns
SLVERR, reads as zero and writes nothing. A write to ``ID`` or ``STATUS``
returns OKAY and writes nothing. Write strobes select the bytes written.
Bits of ``CTRL`` above bit 0 read as zero. Every register takes its reset value on ``aresetn`` alone.

=======  ===============  ======  ===========  ====================================
offset   name             access  reset        content
=======  ===============  ======  ===========  ====================================
0x000    ``ID``           RO      0x5658_0100  unit identifier and version
0x004    ``CTRL``         RW      0x0000_0001  bit 0: counters enabled
0x008    ``STATUS``       RO      --           bits 7:0: micro-ops held (0 to 128);
                                               bit 8: no micro-op held; bits 20:16:
                                               completion credits
0x00C    ``CMPL_COUNT``   RW      0x0000_0000  completions sent while counting
0x010    ``STALL_COUNT``  RW      0x0000_0000  cycles with ``disp_valid`` high and
                                               ``disp_ready`` low while counting
0x014    ``SCRATCH``      RW      0x0000_0000  free for software
=======  ===============  ======  ===========  ====================================

Both counters count events of core cycles, wrap at 2 to the power 32, and
are written as a whole by a write with any strobe pattern, all-zero strobes
included. They change only on AXI edges. On each AXI edge a counter adds the
completions of the two core cycles before that edge, and the stalls of the
two core cycles that end one core cycle earlier, while ``CTRL`` bit 0 is
set. A write to a counter or to ``CTRL`` takes effect on an AXI edge and
governs the edges after it; the events that a counter write's edge would add
are not counted.
``STATUS`` stops counting a micro-op as held in the core cycle in which
``cmpl_valid`` is high. ``STATUS`` shows the core domain's state in the last
core cycle before the edge on which the read's data is launched.

The write channel takes the address and the data in either order or
together, and answers one write at a time. The write takes effect on the
first AXI edge after both are held and the previous response has been taken,
and its response is raised on that edge. The read channel answers one read
at a time. A read returns the value that the register holds before the AXI
edge that takes its address, and its data is launched on that edge. A read
takes at most two AXI cycles from address to data when ``axi_rready`` is
high.

6 Lane ports
============

The lane partition (module ``vxu_lane``) is placed four times as ``u_lane0``
to ``u_lane3``. Every lane port except ``clk`` is registered inside the lane
and faces a register in the lane's port block in the top, except ``clk``
and the scan ports, which are joined when the chains are stitched. All ports lie on
the lane's south edge. The lane's ports are listed below.

=====================  =====  =====  ============================================
port                   dir    width  function
=====================  =====  =====  ============================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset from the top's reset
                                     pipeline, active low
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs
``uop_valid``          in     1      a micro-op for this lane
``uop_queue``          in     1      0: ALU queue, 1: multiply queue
``uop_op``             in     4      operation
``uop_width``          in     2      element width code
``uop_vd``             in     6      destination register
``uop_vs1``            in     6      first source register
``uop_vs2``            in     6      second source register
``uop_use_scalar``     in     1      second operand from the scalar
``uop_masked``         in     1      masked micro-op
``uop_vm``             in     3      mask register read
``uop_md``             in     3      mask register written by a compare
``uop_vo``             in     6      old destination register
``uop_scalar``         in     32     scalar bits 31:0
``crd_alu``            out    1      one ALU queue entry freed
``crd_mul``            out    1      one multiply queue entry freed
``crd_load``           out    1      one load buffer entry freed
``ldw_valid``          in     1      a load write for this lane
``ldw_preg``           in     6      its register
``ldw_data``           in     64     its slice (bytes 8i..8i+7)
``std_valid``          out    1      a store slice
``std_data``           out    64     the slice
``std_credit``         in     1      one store FIFO entry freed in the port
                                     block
``cmp_valid``          out    1      compare bits from this lane
``cmp_tag``            out    3      mask register written
``cmp_width``          out    2      element width code of the compare
``cmp_bits``           out    8      one bit per element, element 0 in bit 0;
                                     8, 4 or 2 bits are valid, the rest 0
``msk_valid``          in     1      a mask register was written
``msk_tag``            in     3      its tag
``msk_bits``           in     14     this lane's slices: bits 7:0 are mask
                                     bits 8i+7..8i, bits 11:8 are 4i+3..4i,
                                     bits 13:12 are 2i+1..2i
``done_valid``         out    1      the oldest micro-op of this lane completed
=====================  =====  =====  ============================================

The top sends a micro-op to all four lanes in the same cycle, and only when
every lane holds a credit for the micro-op's queue. The lane returns one
credit for each entry it frees. It starts with ``VXU_IQ_ENTRIES`` (20) credits in each
queue and 8 in the load buffer, and the top's counters start equal. The lane
starts with 4 store credits, one for each store FIFO entry in the port block.

7 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
below.

====================================================  =========================================
case                                                  outcome
====================================================  =========================================
AXI write and read of one register in one AXI cycle   the read returns the value before the
                                                      write
AXI write to a counter in the cycle of an increment   the written value is taken, and the events
                                                      of that AXI edge are not counted
Load write and a micro-op selected for one write      the load write is selected, the micro-op
slot                                                  waits
Two compares on one mask tag                          they execute in program order in every
                                                      lane; the second waits until the first
                                                      has been broadcast, and readers see the
                                                      mask of the latest compare before them
Compares on different mask tags                       a lane may send their bits out of
                                                      program order; the mask unit gathers by
                                                      tag
Load beat before its LOAD micro-op                    the beat is written when it arrives and
                                                      the register is marked arrived; the LOAD
                                                      then leaves the register ready and
                                                      completes
Load beat after its LOAD micro-op                     the LOAD marks the register not ready;
                                                      the beat's write makes it ready and
                                                      completes the LOAD
Load write selected in the cycle its LOAD enters      the beat counts as arrived: the LOAD leaves
its queue                                             the register ready and completes
Tag broadcast in the cycle a reader enters its queue  the reader sees the register ready
Completion credit returned in the cycle a completion  the counter takes both; its value moves
is sent                                               by zero
Dispatch buffer read of the entry written on the      never occurs: an entry is read at the
same edge                                             earliest on the edge after its write
====================================================  =========================================

8 Resets
========

Each reset is asserted asynchronously at any time and for any length, and is
released through a two-flop synchronizer that stretches it to at least four
cycles of its clock. The synchronizer's output goes through a plain flop, the
first synchronous reset flop, and then through a pipeline of fixed depth, so
that the top and the four lanes enter and leave reset on the same edge.

Every ready and valid output of a domain is low from the edge on which its
first synchronous reset flop asserts until the edge on which the last stage
of its reset pipeline releases. These outputs are driven by flops and change
only on rising edges of ``clk``. A transfer can still complete on the edge on
which the first synchronous reset flop asserts (the first or second rising
edge after the reset pin falls). It belongs to the work that the reset
discards. No transfer completes inside the
window, and the first transfer after it is taken normally. ``disp_ready``
and ``ld_ready`` rise together on the seventh rising edge of ``clk`` after
``rst_n`` rises, and the AXI4-Lite readys on the fifth AXI edge after
``aresetn`` rises, counting the first edge after the rise as the first.

While a domain is in reset, the front end and the load-store unit may
withdraw or change an offer that has not been taken.

A reset of the core domain alone empties the dispatch buffer, the queues, the
reorder buffers, the load buffers, the store FIFOs and the mask unit. It sets
every register and mask tag ready, every mask register to all ones and the
completion credits to 16. It does not clear the register file, whose
contents are then unknown until written. AXI4-Lite accesses complete
normally during it, and the counters don't count. The completion credit
counter takes no credit while the core domain is in reset. After a core
reset the commit logic returns credits only for completions sent after it.

The AXI4-Lite domain has the same synchronizer, clocked by the 450 MHz clock,
and its plain flop resets the AXI4-Lite registers directly. Its ready and
valid outputs are low while that flop is asserted.

A reset of the AXI4-Lite domain alone returns every AXI4-Lite register to its
reset value and abandons an access in progress. Micro-ops, loads, stores and
completions continue unchanged. After an AXI4-Lite reset the counters count
from the first AXI edge after the one on which the readys rise.

9 Scan
======

In shift mode (``scan_en`` high, ``clk`` at 100 MHz) every scan flop shifts
by one position per edge and every clock gate is open. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15 pass through lane c/4. Each
starts and ends in a flop of that lane's port block, so every lane scan port
faces a register. Chains 16 to 19 also end in a top flop. The reset synchronizers are not on any chain. Each ASAP7 scan flop has only an inverted output, so each chain's
polarity is set by its number of flops and is given with the netlist.
