# ============================================================================
# fill.tcl : filler and decap cells in every free site
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/groute.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/common/corners.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, because a decap cell's M1 shapes
# dropped beside routed wires can break their spacing. The taps stay.
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db  $::env(FLOW_OUT)/filled.odb
write_def $::env(FLOW_OUT)/filled.def
