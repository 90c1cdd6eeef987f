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

# A share of each layer's tracks is held back from the global route, so that
# its demand is one the detailed route can meet. Without it the top's
# detailed route left over 400 violations where wires crossing the dispatch
# buffer macros came down beside them. The router's table of demand by layer
# is kept from the log for the summary.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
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

# The table counts overflow against the capacity less the share held back.
# Each congested gcell of the report is also held to its full capacity, and
# the stage stops if any of them exceeds that. The report gives the capacity
# after the share is taken off and rounded down, so the full capacity is at
# least the held capacity divided up and rounded up.
set full_overflow 0
set congested 0
if {[file exists $reports/groute.congestion.rpt]} {
  set handle [open $reports/groute.congestion.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
      incr congested
      set full [expr {int(ceil($capacity / (1.0 - $route_layer_adjustment)))}]
      incr full_overflow [expr {max(0, $usage - $full)}]
    }
  }
  close $handle
}
if {$overflow > 0 && $congested == 0} {
  error "global route: overflow $overflow in the table, but no congested gcell in the report"
}
lappend stage_lines [format "%-30s %10d" "overflow, tracks held back" $overflow]
lappend stage_lines [format "%-30s %10d" "overflow, full capacity" $full_overflow]
if {$full_overflow > 0} {
  error "global route: $full_overflow tracks over the full capacity"
}

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# Settings of the router's own for the repair come from the hook.
set hook_stage groute
set repair_design_options {}
source $::env(FLOW_HOOK)

estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin_tree -skip_buffer_removal
hold_repair $hold_margin_tree

# Where the settings give a hold margin for input ports, the buffers on the
# paths from them that end under it take their delay twins.
if {[info exists input_hold_margin]} {
  lappend stage_lines {*}[input_hold_swap $input_hold_margin_ports \
                            [expr {$hold_margin_tree + $input_hold_margin}] $setup_margin_tree]
}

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
