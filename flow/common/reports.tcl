# ============================================================================
# reports.tcl : utilization, slack and worst paths of a stage
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Partitions placed in this level and the channels between them are not part
# of its own area, so both leave the utilization of the top.
set cell_area      0.0
set tap_area       0.0
set macro_area     0.0
set partition_area 0.0
set cell_count     0
set partitions     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
    set partition_area [expr {$partition_area + $area}]
    lappend partitions [list [[$inst getBBox] xMin] [$inst getBBox]]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set channel_area 0.0
set previous {}
foreach entry [lsort -integer -index 0 $partitions] {
  set box [lindex $entry 1]
  if {$previous ne ""} {
    set channel_area [expr {$channel_area + double([$box xMin] - [$previous xMax]) * [$box dy] / $dbu / $dbu}]
  }
  set previous $box
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $partition_area - $channel_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

if {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $reports/$stage.worst_path.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format summary -digits 1 > $reports/$stage.setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format summary -digits 1 > $reports/$stage.hold_paths.rpt

# Loops named in the settings by their start and end pins
set loop_lines {}
foreach {loop from to} $timing_loops {
  set from_pins [get_pins -quiet $from]
  set to_pins   [get_pins -quiet $to]
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    error "loop $loop: its pins match nothing ($from, $to)"
  }
  report_checks -path_delay max -from $from_pins -to $to_pins \
    -fields {slew capacitance fanout} -digits 1 > $reports/$stage.$loop.rpt
  set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  lappend loop_lines [format "%-22s %10.1f ps" "$loop loop slack" $slack]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [list \
  [format "%-22s %s"          stage $stage] \
  [format "%-22s %10d"        "standard cells" $cell_count] \
  [format "%-22s %10.1f um2"  "cell area" $cell_area] \
  [format "%-22s %10.1f um2"  "tap area" $tap_area] \
  [format "%-22s %10.1f um2"  "macro area" $macro_area] \
  [format "%-22s %10.1f um2"  "own core area" $core_area] \
  [format "%-22s %10.1f %%"   "utilization" $utilization] \
  [format "%-22s %10.1f ps"   "setup WNS" $setup_wns] \
  [format "%-22s %10.1f ps"   "setup TNS" $setup_tns] \
  [format "%-22s %10.1f ps"   "hold WNS" $hold_wns] \
  {*}$loop_lines]

set handle [open $reports/$stage.summary w]
foreach line $summary {
  puts $line
  puts $handle $line
}
close $handle
