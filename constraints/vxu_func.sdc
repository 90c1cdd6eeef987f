# ============================================================================
# vxu_func.sdc : unit top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The release clocks clk at 1,111 ps (900 MHz) and the 1 GHz grade at
# 1,000 ps; every other figure here is the same in both. The flow, the checks
# and sign-off name the grade in the environment variable VXU_GRADE, and
# without it these are the release's constraints.
set grade_periods {900mhz 1111 1ghz 1000}
set grade [expr {[info exists ::env(VXU_GRADE)] ? $::env(VXU_GRADE) : "900mhz"}]
if {![dict exists $grade_periods $grade]} {
  error "unknown speed grade '$grade' in VXU_GRADE"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period [dict get $grade_periods $grade]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock axi_clk
# ----------------------------------------------------------------------------
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]

# The AXI clock gate passes every second clk pulse, as aclken enables it, so
# its output carries clk divided by two. The layout is read flat, so the clock
# stands on the gate cell's own output pin.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Inputs           ports                                          budget
set input_budgets {
  dispatch         {disp_valid disp_uop* disp_scalar*}            500
  completion       {cmpl_credit}                                  445
  load             {ld_valid ld_preg* ld_data*}                   555
  store            {st_ready}                                     555
  control          {aclken scan_en scan_in*}                      555
}

# Outputs          ports                                          budget
set output_budgets {
  dispatch         {disp_ready}                                   500
  completion       {cmpl_valid cmpl_data*}                        445
  load             {ld_ready}                                     555
  store            {st_valid st_data*}                            555
  scan             {scan_out*}                                    555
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
# Port budgets on axi_clk
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival axi_clk]
set axi_budget  1100

set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

set_input_delay  {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously into the core reset synchronizer and must
# reach its flops within one clk period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n passes through the synchronizer, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# aresetn is asserted asynchronously into the AXI reset synchronizer and must
# reach its flops within one axi_clk period.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports aresetn]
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
