# ============================================================================
# cts.tcl : clock tree of a placed level
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/placed.odb
source $::env(FLOW_DIR)/common/corners.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Partition clock pins
# The tree builder balances each partition at its latest register. Where the
# settings give an offset, each partition's clock pin is asked for that much
# more latency, which moves the partitions' mean arrival onto the centre of
# the level's own sinks.
set partition_clock_pins {}
if {[info exists partition_clock_offset] && $partition_clock_offset != 0} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $partition_master} {
      lappend partition_clock_pins [get_pins [get_full_name $inst]/clk]
    }
  }
  set_clock_latency $partition_clock_offset $partition_clock_pins
}

# Options of the router's own, such as a bound on skew, come from the hook.
set hook_stage cts
set clock_tree_options {}
source $::env(FLOW_HOOK)

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file $::env(FLOW_OUT)/reports/cts.rpt

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------

# The port budgets were set against the ideal clock. Read again with the tree
# marked as built, they count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stage cts
set stage_lines {}
source $::env(FLOW_DIR)/common/stage_report.tcl

write_db  $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
