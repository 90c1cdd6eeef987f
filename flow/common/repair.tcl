# ============================================================================
# repair.tcl : setup and hold repair behind the clock tree
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/cts.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/common/corners.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, which placement left
# out where a port met logic directly. The scan enable already has its tree.
# Setup repair would take the new buffers out again, so it removes none.
buffer_ports

# Setup is repaired at the slow corner and hold at both, in one session, so
# that a hold buffer is never paid for with a setup miss at the other corner.
repair_design
repair_timing -setup -setup_margin $setup_margin_tree -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_tree

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stage repaired
set stage_lines {}
source $::env(FLOW_DIR)/common/stage_report.tcl

write_db  $::env(FLOW_OUT)/repaired.odb
write_def $::env(FLOW_OUT)/repaired.def
