# ============================================================================
# droute.tcl : detailed route and extraction
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/filled.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/common/corners.tcl

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
file delete -force $reports/droute.drc.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/droute.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# ----------------------------------------------------------------------------
# Router violations and wire length
# ----------------------------------------------------------------------------

# The router writes its report even when it is empty, so a missing report
# stops the stage.
set violations 0
set handle [open $reports/droute.drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
}
close $handle

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}

set stage_lines [list \
  [format "%-30s %10d" "router violations" $violations] \
  [format "%-30s %10.0f um" "signal wire length" [expr {double($wire_length) / $dbu}]]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the session's wires.
write_db  $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/routed.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/routed.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/routed.spef
}

set stage routed
source $::env(FLOW_DIR)/common/stage_report.tcl

if {$violations > 0} {
  error "detailed route: $violations violations left"
}
