# ============================================================================
# groute.tcl : global route with repair on routed wire estimates
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/repaired.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/common/corners.tcl

set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The route must end without overflow, or the stage stops here. The router's
# table of demand by layer is kept from the log for the summary.
utl::teeStringBegin
global_route -verbose -congestion_report_file $reports/groute.congestion.rpt
set route_log [utl::teeStringEnd]

set stage_lines {}
set overflow 0
foreach line [split $route_log \n] {
  if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
         -> layer resource demand usage max_h max_v layer_overflow]} {
    lappend stage_lines [format "%-30s %10.2f %% %6d" "usage, overflow $layer" $usage $layer_overflow]
    incr overflow $layer_overflow
  }
}
if {[llength $stage_lines] == 0} {
  error "global route: the router's table of demand by layer was not found"
}
lappend stage_lines [format "%-30s %10d" "global route overflow" $overflow]

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_tree
repair_timing -hold -hold_margin $hold_margin_tree
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stage groute
source $::env(FLOW_DIR)/common/stage_report.tcl

write_db  $::env(FLOW_OUT)/groute.odb
write_def $::env(FLOW_OUT)/groute.def
write_guides $::env(FLOW_OUT)/groute.guide
