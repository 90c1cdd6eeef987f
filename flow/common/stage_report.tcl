# ============================================================================
# stage_report.tcl : cells, clock arrivals and slack at each corner
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set summary [list [format "%-30s %s" stage $stage]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fill, decap and tap cells are left out of the count and the area.
set cells      0
set slvt_cells 0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *WELLTAP* [$master getType]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend summary [format "%-30s %10d" "standard cells" $cells]
lappend summary [format "%-30s %10.1f um2" "cell area" $cell_area]
lappend summary [format "%-30s %10.1f %%" "SLVT share" [expr {100.0 * $slvt_cells / max($cells, 1)}]]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/clock_sinks.tcl

set sinks [clock_sinks]
set clock_lines {}
foreach corner $corners {
  set source [lindex [pin_arrival [get_ports clk] $corner] 1]
  set early_times {}
  set late_times  {}
  set mid_times   {}
  set partition_times {}
  foreach {pin kind} $sinks {
    set times [pin_arrival [get_pins $pin] $corner]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    if {$kind eq "partition"} {
      dict set partition_times $pin [list [expr {$early - $source}] [expr {$late - $source}]]
      continue
    }
    lappend early_times [expr {$early - $source}]
    lappend late_times  [expr {$late - $source}]
    lappend mid_times   [expr {($early + $late) / 2.0 - $source}]
    lappend clock_lines [format "%-6s %-10s %9.1f %9.1f  %s" $corner $kind \
      [expr {$early - $source}] [expr {$late - $source}] $pin]
  }
  if {[llength $late_times] == 0} {
    error "no clock arrival found at the $corner corner"
  }
  set late_min [tcl::mathfunc::min {*}$late_times]
  set late_max [tcl::mathfunc::max {*}$late_times]
  lappend summary [format "%-30s %10.1f ps" "insertion min, $corner" $late_min]
  lappend summary [format "%-30s %10.1f ps" "insertion max, $corner" $late_max]
  lappend summary [format "%-30s %10.1f ps" "skew, $corner" [expr {$late_max - $late_min}]]

  # Partition pins: the tree inside each lane is taken from its view, and
  # the top's own sinks are compared with the mean of the lanes. Both sides
  # take the midpoint of early and late arrival, as the port budgets do.
  # Only the slowest and fastest slews are known to the session, so the
  # typical corner takes the fast one.
  if {[dict size $partition_times] > 0} {
    set slew_property [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]
    set slew [get_property [get_pins [lindex [dict keys $partition_times] 0]] $slew_property]
    lassign [partition_latency $corner $slew] inner_min inner_max
    set inner [expr {($inner_min + $inner_max) / 2.0}]
    set lane_means    {}
    set lane_latest   {}
    set lane_earliest {}
    dict for {pin times} $partition_times {
      lassign $times early late
      lappend lane_means    [expr {($early + $late) / 2.0 + $inner}]
      lappend lane_latest   [expr {$late + $inner_max}]
      lappend lane_earliest [expr {$late + $inner_min}]
      lappend summary [format "%-30s %10.1f ps" "pin $pin, $corner" $late]
      lappend clock_lines [format "%-6s %-10s %9.1f %9.1f  %s" $corner partition {*}$times $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$lane_means] / [llength $lane_means]}]
    lappend summary [format "%-30s %10.1f ps" "lane inner latency, $corner" $inner]
    lappend summary [format "%-30s %10.1f ps" "lanes' mean arrival, $corner" $mean]
    lappend summary [format "%-30s %+10.1f ps" "own sinks from mean, $corner" \
      [expr {[tcl::mathfunc::min {*}$mid_times] - $mean}]]
    lappend summary [format "%-30s %+10.1f ps" "own sinks to mean, $corner" \
      [expr {[tcl::mathfunc::max {*}$mid_times] - $mean}]]
    set latest   [expr {max($late_max, [tcl::mathfunc::max {*}$lane_latest])}]
    set earliest [expr {min($late_min, [tcl::mathfunc::min {*}$lane_earliest])}]
    lappend summary [format "%-30s %10.1f ps" "latest sink, $corner" $latest]

    # The lanes' earliest sink takes the early tree latency of the view
    # against late arrivals elsewhere, so this skew is an upper bound.
    lappend summary [format "%-30s %10.1f ps" "skew across levels, $corner" [expr {$latest - $earliest}]]
  }
}

set handle [open $reports/$stage.clock_arrivals.rpt w]
puts $handle [join $clock_lines \n]
close $handle

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

lappend summary [format "%-30s %10.1f ps" "setup WNS, slow" [worst_slack -max -scene slow]]
lappend summary [format "%-30s %10.1f ps" "setup TNS, slow" [total_negative_slack -max -scene slow]]
foreach corner $corners {
  lappend summary [format "%-30s %10.1f ps" "hold WNS, $corner" [worst_slack -min -scene $corner]]
}

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $reports/$stage.worst_path.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format summary -digits 1 > $reports/$stage.setup_paths.rpt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 1 > $reports/$stage.hold_paths_$corner.rpt
}
report_clock_skew > $reports/$stage.clock_skew.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

lappend summary {*}$stage_lines
lappend summary [format "%-30s %10d s" runtime [expr {[clock seconds] - $stage_start}]]

set handle [open $reports/$stage.summary w]
foreach line $summary {
  puts $line
  puts $handle $line
}
close $handle
