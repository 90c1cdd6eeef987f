# ============================================================================
# lane_shift.sdc : lane partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's trunk to the lane's clock pin, measured at SS with its margin
set_clock_latency -source 165 [get_clocks clk]

# Shift mode holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan shift gives every port 4 ns of the 10 ns period outside the lane. The
# minimum delays are those of the functional mode, because the same wires
# and registers carry them.
set outside [at_mean_arrival clk]

# Inputs           ports                                  max     min
set input_budgets {
  micro-op         {uop_*}                                4000     15
  load-write       {ldw_*}                                4000     15
  mask             {msk_*}                                4000     15
  store-credit     {std_credit}                           4000     20
  control          {rst_n scan_en scan_in*}               4000     20
}

# Outputs          ports                                  max     min
set output_budgets {
  credits          {crd_*}                                4000    -35
  store            {std_valid std_data*}                  4000    -60
  compare          {cmp_*}                                4000    -55
  completion       {done_*}                               4000      0
  scan             {scan_out*}                            4000    -90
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
