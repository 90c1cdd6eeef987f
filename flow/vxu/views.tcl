# ============================================================================
# views.tcl : unit abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/vxu/settings.tcl
set stage_db $::env(FLOW_OUT)/final/vxu.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_spef $::env(FLOW_OUT)/routed.spef

set views $::env(FLOW_OUT)/views
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The lanes are timed by their own views of this corner. The unit's clock
# tree stays in the view, since the core balances its front end and its
# load-store unit against the unit's insertion delay.
write_timing_model -library_name vxu_$corner $views/vxu_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the unit uses, its supply mesh on M8 and M9 included, is
# blocked over its whole area.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vxu.lef
}
