# ============================================================================
# lane_func.sdc : lane partition, functional mode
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

# The top's trunk to the lane's clock pin, measured at SS with its margin
set_clock_latency -source 165 [get_clocks clk]

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane port faces a port block register in the top. The budgets are
# the outside delays that flat timing measured across all four instances,
# the latest with its margin added and the earliest with its margin taken
# off.
set outside [at_mean_arrival clk]

# Inputs           ports                                  max     min
set input_budgets {
  micro-op         {uop_*}                                270      15
  load-write       {ldw_*}                                240      15
  mask             {msk_*}                                265      15
  store-credit     {std_credit}                           150      20
  control          {rst_n scan_en scan_in*}               210      20
}

# Outputs          ports                                  max     min
set output_budgets {
  credits          {crd_*}                                240     -35
  store            {std_valid std_data*}                  225     -60
  compare          {cmp_*}                                235     -55
  completion       {done_*}                               235       0
  scan             {scan_out*}                            190     -90
}

foreach {interface ports max min} $input_budgets {
  set_input_delay {*}$outside -max $max [get_ports $ports]
  set_input_delay {*}$outside -min $min [get_ports $ports]
}

foreach {interface ports max min} $output_budgets {
  set_output_delay {*}$outside -max $max [get_ports $ports]
  set_output_delay {*}$outside -min $min [get_ports $ports]
}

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
