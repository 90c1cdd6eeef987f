.. ==========================================================================
.. mutants_1.rst : survivors of the mutant checks, tests and arguments
.. ==========================================================================

=================================
Surviving mutants: better tests
=================================

1 Cause
=======

The second whole sign-off runs (record "Second whole sign-off runs of both
levels") passed the mutant checks of both levels but left four survivors in
the lane's draw and five in the top's. Each was traced from its place in the
RTL to the ports of the unit and compared with what the Shendi-VXU interface
reference and the Shendi-VXU specification require there. One survivor
changes the ports under a legal stimulus that the bench never applied. The
other eight change no value that the specification gives, and the argument
for each is listed in section 2.

The sign-off command reported them as follows.

.. code-block:: text

   survivor 9 (all): rtl/vxu_rf64.v:25: u_pipe.wd_valid_q stuck at 1 at pin wen_in of u_pipe.u_rf_a.u_macro
   survivor 10 (all): rtl/vxu_lane_pipe.v:95: u_pipe.issue_mul stuck at 1 in 'issue_alu | issue_mul', in the logic of u_pipe.read_c
   survivor 13 (all): rtl/vxu_lane_select.v:450: u_select.entry_md[23] stuck at 1 in '{3{grant_q[r]}} & entry_md[r]', in the logic of u_pipe.issue_md
   survivor 106 (control): rtl/vxu_lane_pipe.v:94: '~issue_use_scalar' stuck at 1, in the logic of u_pipe.read_b
   survivor 22 (all): rtl/vxu.v:707: scan_tail_q[2] inverted
   survivor 93 (control): rtl/vxu_lane_pipe.v:458: u_lane3.u_pipe.wd_next_valid stuck at 1 as the condition of 'if (wd_next_valid) begin', in the logic of u_lane3.u_pipe.wd_rf_q
   survivor 98 (control): rtl/vxu_lane_pipe.v:93: 'issue_alu | issue_mul | issue_cmp' stuck at 1, in the logic of u_lane2.u_pipe.read_a
   survivor 100 (control): rtl/vxu_lane_pipe.v:157: u_lane1.u_load_buffer.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lane1.u_pipe.r2_cmp_q
   survivor 110 (control): rtl/vxu_axi_regs.v:109: u_axi.axi_wready stuck at 1 in 'axi_wvalid & axi_wready', in the logic of u_axi.w_take

2 Survivors
===========

The survivors are listed below. Numbers 9 to 106 come from the lane's draw
and 22 to 110 from the top's.

=======  ====================================  ================================================  ==========
number   mutation                              what it changes, test or argument                 caught now
=======  ====================================  ================================================  ==========
9        write enable of register file copy    Copy A writes the pair ``wd_tag_q``,              no,
         A held high                           ``wd_rf_q`` at every edge on which its clock      argued
                                               runs. The pair loads only together with a real
                                               write, so the copy rewrites the word that it
                                               already holds. It holds another word only after
                                               a reset discarded a result in EX, and that word
                                               lands before the first write after the reset,
                                               in a register file that the interface
                                               reference leaves unknown until written
                                               (section 8).
10       read enable of copy C raised for      Extra reads of copy C. A read changes only the    no,
         every masked micro-op                 copy's read data, and each micro-op that uses     argued
                                               an operand takes it from its own read in the
                                               cycle before. Copy C is used only by a masked
                                               ALU operation or MUL (interface reference,
                                               section 3), which reads it itself.
13       ``md`` bit 2 of queue entry 23 held   Entry 23 is in the multiply queue, which holds    no,
         high at the select                    MUL alone (specification, section 7.2), and       argued
                                               ``md`` reaches only ``cmp_tag``, loaded by a
                                               compare (interface reference, section 2). One
                                               entry is selected a cycle, so no compare
                                               travels with it.
106      read enable of copy B raised for      Extra reads of copy B. A scalar micro-op takes    no,
         scalar micro-ops                      its second operand from ``disp_scalar`` and       argued
                                               does not read ``vs2`` (interface reference,
                                               section 2), and the R2 mux selects the scalar,
                                               as for number 10.
22       ``scan_tail_q[2]`` inverted           ``scan_out[18]`` is inverted. The interface       no,
                                               reference gives ``scan_out`` a value only in      argued
                                               shift mode, with a polarity given with the
                                               stitched netlist (section 9). The RTL has no
                                               chain, and the bench also runs on the netlists,
                                               where ``scan_out`` is the last chain flop.
93       load enable of ``wd_rf_q`` held       ``wd_rf_q`` loads at every edge. It drives only   no,
         high in lane 3                        the copies' write data, which are taken only      argued
                                               when ``wd_valid_q`` is high, one edge after a
                                               load with the enable high. Every write carries
                                               the same data.
98       read enable of copy A raised for      Extra reads of copy A for LOAD and reserved       no,
         every issued micro-op in lane 2       micro-ops, as for number 10.                      argued
100      reset of ``r2_cmp_q`` lost in lane 1  The register takes ``issue_valid`` AND            no,
                                               ``issue_cmp`` at every edge, and ``issue_valid``  argued
                                               is reset, so it clears on the second edge of a
                                               reset. Every reset lasts at least four cycles
                                               (specification, section 10.1), and its reader
                                               ``ex_cmp_q`` is held in reset until then.
110      write data taken without              Data offered while ``axi_wready`` is low is       yes,
         ``axi_wready``                        taken and replaces the held write's data.         axi run
                                               The axi run now offers the next write's data
                                               while a write is held.
=======  ====================================  ================================================  ==========

The new case offers the second write's data as soon as the first write's
data has been taken, while the first still waits for its address or for its
response to be taken. Interface reference, sections 1 and 5, allow this, and
the unit must hold ``axi_wready`` low until the first write takes effect.
Six pairs are run, with the first write's data before its address at leads
0 to 3 or together with it, and its response held for 0, 2 or 4 AXI cycles.
The second write goes to an unlisted address or to byte 0 of ``SCRATCH``,
and ``SCRATCH`` is read back. The run grew from 2,796 to 2,952 cycles.

The case was shown to fail once on a copy of the RTL outside the repository
with number 110 applied by hand (``w_take`` as ``axi_wvalid`` alone). The
axi run then ended as follows in Verilator and in the simulator alike. The
unchanged bench had passed the same copy.

.. code-block:: text

   ERROR cycle 510 (567120): register 014 reads b0000080, expected c5c50000 (mask ffffffff)
   BENCH FAIL axi

3 Figures
=========

The mutant checks were run again with the default draw and the groups bench
and mutants alone, on the lane and then on the top. The figures are listed
below.

==========================  ====================  ====================
figure                      second whole runs     this run
==========================  ====================  ====================
lane, all draw              27 of 30 (90.0%)      27 of 30 (90.0%)
lane, control draw          19 of 20 (95%)        19 of 20 (95%)
top, all draw               29 of 30 (96.7%)      29 of 30 (96.7%)
top, control draw           16 of 20 (80%)        17 of 20 (85%)
==========================  ====================  ====================

Both checks pass, and number 110 is now caught by the axi run. The
survivors left are numbers 9, 10, 13 and 106 in the lane's draw and 22, 93,
98 and 100 in the top's, for the reasons of section 2.

Every bench run passes on the RTL in Verilator and in the simulator. The
sign-off command read the bench's simulation time as 1.82 s at the lane and
2.47 s at the top, while another whole sign-off run loaded the machine. The
top's Verilator build, run again over the twelve runs after the check, took
1.49 s, of which 0.11 s is the axi run.

4 Not done
==========

No test was added for the eight survivors of section 2 that are argued. The
arguments were made by reading the RTL against the specification and were
not proved formally, and the sign-off command still counts them as
survivors. The bench already holds twelve runs, the most that the sign-off
command takes, so the new case went into the axi run instead of a run of its
own, and the run lists and the Makefile are unchanged. Gate-level
simulation and coverage were not run again with the new case.
