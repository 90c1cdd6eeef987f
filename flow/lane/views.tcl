# ============================================================================
# views.tcl : lane abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/lane/settings.tcl
set stage_db $::env(FLOW_OUT)/final/vxu_lane.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_spef $::env(FLOW_OUT)/routed.spef

set views $::env(FLOW_OUT)/views

# Slew at the lane clock pins that the top's tree gives, by corner, for the
# mean clock arrival that the top's budget view of the lane counts from. The
# sign-off runs of release 1.0 read 25 to 31 ps at SS, 19 to 22 ps at TT and
# 15 to 18 ps at FF at the four pins.
set top_clock_pin_slew {slow 30 typ 22 fast 17}
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The top times its own clock trunk, so the trunk's share of latency in the
# lane constraints stays out of the view. The tree inside the lane stays in,
# and the top balances its own registers against it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vxu_lane_$corner $views/vxu_lane_$corner.lib

# ----------------------------------------------------------------------------
# Mean clock arrival inside the lane
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the lane's registers,
# which the view does not carry. It is taken here, after the view is written,
# with the clock pin driven at the slew that the top's tree gives it, late
# and early, and the top's budget view of the lane is built from it.
set_input_transition [dict get $top_clock_pin_slew $corner] [get_ports clk]
foreach check {max min} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_${check}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "views: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "views: no registers found"
  }
  set mean($check) [expr {$total / $count}]
}
set handle [open $views/vxu_lane_$corner.clock w]
puts $handle "# Mean clock arrival at the lane's $count registers, corner $corner,\n# written by flow/lane/views.tcl"
puts $handle [format "late %.2f" $mean(max)]
puts $handle [format "early %.2f" $mean(min)]
puts $handle [format "slew %.1f" [dict get $top_clock_pin_slew $corner]]
close $handle

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The slew limit at register clock pins is judged at the typical corner, and
# the figure is kept for every view.
set slew_max  0.0
set slew_pin  {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set handle [open $reports/views_$corner.summary w]
puts $handle [format "%-30s %10.1f ps  %s" "clock pin slew max, $corner" $slew_max $slew_pin]
close $handle

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the lane uses is blocked over its whole area, so the top
# routes over it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vxu_lane.lef
}
