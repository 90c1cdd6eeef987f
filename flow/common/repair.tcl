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
# The hook's options keep the scan enable's tree within its limits too.
set hook_stage repair
set repair_design_options {}
source $::env(FLOW_HOOK)
repair_design {*}$repair_design_options

# Scan enable tree
# The scan enable is held constant in both modes, so the timer gives its
# tree no slew, and setup repair shrinks its buffers for area, while
# sign-off times its slews all the same. A BUFx2 left with twenty loads
# reached 309 ps at a lane pin against the pin's 297 ps. The tree is
# repaired with the case analysis lifted, to the level's data slew where one
# is set, and its buffers are then kept from later resizing.
unset_case_analysis [get_ports $scan_enable_port]
repair_design {*}$repair_design_options
set_case_analysis 0 [get_ports $scan_enable_port]

set scan_tree {}
set nets [list [get_nets -of_objects [get_ports $scan_enable_port]]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend scan_tree $cell
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
set_dont_touch $scan_tree
puts "scan enable tree: [llength $scan_tree] buffers and inverters kept"

repair_timing -setup -setup_margin $setup_margin_tree -skip_buffer_removal
hold_repair $hold_margin_tree

# Register threshold voltage
# Flops with the slack for it take RVT, timed on the tree as built and after
# the hold repair, whose cells take setup slack on paths between the lanes
# and their port blocks (flow/common/register_vt.tcl). Setup and hold are
# then repaired again around them.
source $::env(FLOW_DIR)/common/register_vt.tcl
register_vt_swap $register_vt_slack
repair_timing -setup -setup_margin $setup_margin_tree -skip_buffer_removal
hold_repair $hold_margin_tree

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
