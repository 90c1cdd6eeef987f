# ============================================================================
# final.tcl : final DEF, netlist and timing on extracted wires
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/eco.odb
set spef $::env(FLOW_OUT)/routed.spef
set clock_tree_built 1
set corners {slow typ fast}
source $::env(FLOW_DIR)/common/corners.tcl

set final $::env(FLOW_OUT)/final
file mkdir $final

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# Nothing in this session has been extracted, so the router's patches are
# still in the database that the DEF is written from.
write_def $final/$::env(FLOW_TOP).def
write_verilog $final/$::env(FLOW_TOP).v
write_db $final/$::env(FLOW_TOP).odb

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

set stage_lines {}
foreach corner $corners {
  foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    sta::redirect_string_begin
    report_check_types $option -violators -scenes $corner
    set text [sta::redirect_string_end]
    set count [regexp -all -line {\(VIOLATED\)} $text]
    lappend stage_lines [format "%-30s %10d" "$check violations, $corner" $count]
  }
}

# The session gives each pin the largest slew of its corners, which is the
# slow one, so this bounds the slew at the typical corner too.
set slew_max 0.0
foreach pin [all_registers -clock_pins] {
  set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
}
lappend stage_lines [format "%-30s %10.1f ps" "clock pin slew max" $slew_max]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stage final
source $::env(FLOW_DIR)/common/stage_report.tcl
