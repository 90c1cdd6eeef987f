# ============================================================================
# flat_timing.tcl : flat unit timing and lane port budgets
# ============================================================================

source $::env(CHECK_DIR)/load_design.tcl

set mode    $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# Setup is judged at the slow corner alone, hold at every corner.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]

# ----------------------------------------------------------------------------
# Slack and worst paths
# ----------------------------------------------------------------------------

# Where each level's netlist and parasitics came from
foreach {name dir} [list lane_source $lane_data top_source $::env(CHECK_TOP_DATA)] {
  set handle [open $dir/source.txt]
  set $name [string trim [read $handle]]
  close $handle
}

set summary [list [format "%-28s %s" "mode" $mode] [format "%-28s %s" "corner" $corner] \
  [format "%-28s %s" "lane data" $lane_source] [format "%-28s %s" "top data" $top_source]]
set failures {}

# Tie cells and unused macro outputs drive nets without wires, which the
# list shows. Only their number goes into the summary.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: the parasitic annotation report was not understood"
}
set handle [open $reports/unannotated.txt w]
puts $handle $annotation
close $handle
lappend summary [format "%-28s %d" "drivers without parasitics" $unannotated]

foreach check $checks {
  set kind [dict get {max setup min hold} $check]
  set wns [sta::worst_slack -$check]
  set tns [sta::total_negative_slack -$check]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "flat: no $kind slack in mode $mode at $corner ($wns, $tns)"
  }
  lappend summary [format "%-28s %10.1f ps" "$kind WNS" $wns]
  lappend summary [format "%-28s %10.1f ps" "$kind TNS" $tns]
  if {$wns < 0} {
    lappend failures [format "%s WNS %.1f ps" $kind $wns]
  }
  report_checks -path_delay $check -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $reports/worst_$kind.rpt
  report_checks -path_delay $check -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 1 > $reports/${kind}_paths.rpt
}

# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------

# Each lane port is compared with the budget of the lane constraints, in
# the functional mode at the slow corner. An input's slack is the arrival
# that the lane constraints allow at the pin (the lane's mean clock arrival
# plus the budget) minus the latest flat arrival there. An output's slack is
# the earliest flat required time at the pin minus the time that the lane
# constraints require (mean arrival plus period, less setup uncertainty and
# the budget). Arrivals are taken at the first cells inside the lane and
# required times at the lane's driving cell, so the lane's own wire to the
# pin is counted outside.
if {$mode eq "func" && $corner eq "slow" && [info exists ::env(CHECK_BUDGET_OUT)]} {
  set handle [open $::env(CHECK_LANE_SDC)]
  set lane_sdc [read $handle]
  close $handle
  if {![regexp {set input_budgets \{(.*?)\n\}} $lane_sdc -> input_budgets]
      || ![regexp {set output_budgets \{(.*?)\n\}} $lane_sdc -> output_budgets]
      || ![regexp {set_clock_uncertainty -setup ([\d.]+)} $lane_sdc -> uncertainty]} {
    error "flat: budgets or setup uncertainty not found in $::env(CHECK_LANE_SDC)"
  }
  set period [get_property [get_clocks clk] period]

  # Budget of a port, from the first interface whose pattern matches it
  proc port_budget {port budgets} {
    foreach {interface patterns budget} $budgets {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          return $budget
        }
      }
    }
    return ""
  }

  # Latest arrival and earliest required time of a lane pin's inner net
  proc pin_times {lane bit direction} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $lane/$bit]]
    if {$net eq ""} {
      return {}
    }
    set times {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
        continue
      }
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack   [get_property $pin slack_max_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack]
            || abs($arrival) > 1e9 || abs($slack) > 1e9} {
          continue
        }
        lappend times [list $arrival [expr {$arrival + $slack}]]
      }
    }
    return $times
  }

  set rows {}
  foreach lane $lanes {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string match $lane/* [get_full_name $pin]]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    if {$count == 0} {
      error "flat: no registers found in $lane"
    }
    set mean [expr {$total / $count}]

    foreach pin [get_pins $lane/*] {
      set bit [string range [get_full_name $pin] [string length $lane/] end]
      set port [regsub {\[\d+\]$} $bit ""]
      if {$port eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      set budget [port_budget $port [expr {$direction eq "input" ? $input_budgets : $output_budgets}]]
      if {$budget eq ""} {
        error "flat: lane port $port has no budget in the lane constraints"
      }
      set slack ""
      foreach time [pin_times $lane $bit [expr {$direction eq "input" ? "input" : "output"}]] {
        lassign $time arrival required
        if {$direction eq "input"} {
          set value [expr {$mean + $budget - $arrival}]
        } else {
          set value [expr {$required - ($mean + $period - $uncertainty - $budget)}]
        }
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      set key [list $port $direction $lane]
      if {![dict exists $rows $key]} {
        dict set rows $key [list $budget $slack 1]
      } else {
        lassign [dict get $rows $key] budget worst bits
        if {$worst eq "" || ($slack ne "" && $slack < $worst)} {
          set worst $slack
        }
        dict set rows $key [list $budget $worst [incr bits]]
      }
    }
  }

  # CSV, one line for each port and instance
  set csv_file $::env(CHECK_BUDGET_OUT).csv
  set handle [open $csv_file w]
  puts $handle "# Generated by checks/flat_timing.tcl. Lane: $lane_source. Top: $top_source."
  puts $handle "port,direction,instance,bits,budget_ps,budget_slack_ps"
  dict for {key value} $rows {
    lassign $key port direction lane
    lassign $value budget slack bits
    puts $handle [join [list $port $direction $lane $bits $budget \
      [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]] ,]
  }
  close $handle

  # Table, one row for each port
  set ports {}
  dict for {key value} $rows {
    lassign $key port direction
    if {[lsearch -exact $ports [list $port $direction]] < 0} {
      lappend ports [list $port $direction]
    }
  }
  set rule "====================  ======  ======  ========  ========  ========  ========"
  set lines [list \
    ".. ==========================================================================" \
    ".. [file tail $::env(CHECK_BUDGET_OUT)].rst : generated by checks/flat_timing.tcl" \
    ".. ==========================================================================" \
    "" \
    "=========================" \
    "Lane port budget slack" \
    "=========================" \
    "" \
    "1 Slack by port and instance" \
    "============================" \
    "" \
    "For the lane, $lane_source." \
    "For the top, $top_source." \
    "Timing is flat, in the functional mode at the slow corner. An input's slack" \
    "is the arrival that the lane constraints allow at the pin minus the latest" \
    "flat arrival. An output's slack is the earliest flat required time at the" \
    "pin minus the time that the lane constraints require. Each entry is the" \
    "worst bit of the port, in ps, and a negative slack means that the outside" \
    "path takes more than the budget." \
    "" \
    "The slack of each lane port in each instance is listed below." \
    "" \
    $rule \
    [format "%-20s  %-6s  %6s  %8s  %8s  %8s  %8s" port dir budget u_lane0 u_lane1 u_lane2 u_lane3] \
    $rule]
  foreach entry [lsort -index 0 $ports] {
    lassign $entry port direction
    set cells {}
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      set value [dict get $rows [list $port $direction $lane]]
      set slack [lindex $value 1]
      lappend cells [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
    }
    set budget [lindex [dict get $rows [list $port $direction u_lane0]] 0]
    lappend lines [format "%-20s  %-6s  %6s  %8s  %8s  %8s  %8s" "``$port``" \
      [expr {$direction eq "input" ? "in" : "out"}] $budget {*}$cells]
  }
  lappend lines $rule
  set handle [open $::env(CHECK_BUDGET_OUT).rst w]
  puts $handle [join $lines \n]
  close $handle
  lappend summary [format "%-28s %s" "port budgets" "$csv_file, $::env(CHECK_BUDGET_OUT).rst"]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set handle [open $reports/summary.txt w]
puts $handle "# Generated by checks/flat_timing.tcl"
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL ($mode, $corner): [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS ($mode, $corner)"
