# ============================================================================
# views.tcl : lane abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/lane/settings.tcl
set stage_db $::env(FLOW_OUT)/placed.odb
source $::env(FLOW_DIR)/common/setup.tcl

set views $::env(FLOW_OUT)/views
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The top times its own clock trunk, so the trunk's share of latency in the
# lane constraints stays out of the view.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vxu_lane_$corner $views/vxu_lane_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the lane uses is blocked over its whole area, so the top
# routes over it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vxu_lane.lef
}
