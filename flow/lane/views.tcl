# ============================================================================
# views.tcl : lane abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/lane/settings.tcl
set stage_db $::env(FLOW_OUT)/final/vxu_lane.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_spef $::env(FLOW_OUT)/routed.spef

set views $::env(FLOW_OUT)/views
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
