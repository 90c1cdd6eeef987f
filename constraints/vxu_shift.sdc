# ============================================================================
# vxu_shift.sdc : unit top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
# Every clock gate is open in shift, the AXI gate too, so clk alone reaches
# every scan flop.
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Scan shift gives every port 4 ns of the 10 ns period outside the unit.
set outside [at_mean_arrival clk]

# Inputs           ports                                          budget
set input_budgets {
  dispatch         {disp_valid disp_uop* disp_scalar*}            4000
  completion       {cmpl_credit}                                  4000
  load             {ld_valid ld_preg* ld_data*}                   4000
  store            {st_ready}                                     4000
  axi              {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready} 4000
  control          {aclken scan_en scan_in*}                      4000
}

# Outputs          ports                                          budget
set output_budgets {
  dispatch         {disp_ready}                                   4000
  completion       {cmpl_valid cmpl_data*}                        4000
  load             {ld_ready}                                     4000
  store            {st_valid st_data*}                            4000
  axi              {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*} 4000
  scan             {scan_out*}                                    4000
}

foreach {interface ports budget} $input_budgets {
  set_input_delay {*}$outside -max $budget [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}

foreach {interface ports budget} $output_budgets {
  set_output_delay {*}$outside -max $budget [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously into the core reset synchronizer and must
# reach its flops within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n passes through the synchronizer, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# aresetn is asserted asynchronously into the AXI reset synchronizer and must
# reach its flops within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports aresetn]
# The release of aresetn passes through the synchronizer, so hold is not checked.
set_false_path -hold -from [get_ports aresetn]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they take 10%
# (macro_derate.sdc, beside this file).
source [file join [file dirname [info script]] macro_derate.sdc]
