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

# ----------------------------------------------------------------------------
# Timing coverage
# ----------------------------------------------------------------------------

# A register that no clock edge reaches, such as one behind a clock gate that
# the mode's constants hold shut, is left out of every slack below. Each
# register and macro clock pin must therefore carry a late and an early
# arrival.
set macro_clock_pins [get_pins -quiet -filter "lib_pin_name =~ ?clk" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"]]
set registers 0
set unclocked {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_clock_pins] {
  incr registers
  foreach check {max min} {
    set arrival [get_property $pin arrival_${check}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if {$registers == 0} {
  error "flat: no registers found"
}
lappend summary [format "%-28s %d" "clock pins" $registers]
lappend summary [format "%-28s %d" "clock pins without clock" [llength $unclocked]]
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] clock pins without clock, first [lindex $unclocked 0]"
}

# The timer's own setup check lists unclocked pins, loops, generated clocks
# without a source and unconstrained endpoints. An input port that no pin
# reads is listed as an endpoint too. The AXI4-Lite byte offsets are such
# inputs and are only counted.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set unread {}
set unconstrained {}
set category ""
foreach line [split $setup_report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+?)\.$} $line -> count category]} {
    if {$category ni {"unconstrained endpoint" "unconstrained endpoints"}} {
      lappend failures "timer setup check: $count $category"
    }
    continue
  }
  if {$category eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    error "flat: setup check line not understood: $line"
  }
  if {$category ni {"unconstrained endpoint" "unconstrained endpoints"}} {
    continue
  }
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {$port eq "" || [get_property $port direction] ne "input"
      || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} {
    lappend unconstrained $name
  } else {
    lappend unread $name
  }
}
lappend summary [format "%-28s %d" "unconstrained endpoints" [llength $unconstrained]]
lappend summary [format "%-28s %d %s" "unread inputs" [llength $unread] [join $unread]]
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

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

# Each lane port is compared with the budgets of the lane constraints of the
# same mode. Setup is taken at the slow corner and hold at every corner. The
# lane's mean clock arrival is taken late for setup and early for hold, as
# the lane's own timing takes its reference pin.
#   input setup    mean + max budget - latest flat arrival
#   input hold     earliest flat arrival - (mean + min budget)
#   output setup   latest flat required time - (mean + period - setup uncertainty - max budget)
#   output hold    (mean + hold uncertainty - min budget) - earliest flat required time
# The outside delay that each side takes is listed with it. Arrivals are taken
# at the first cells inside the lane and required times at the lane's driving
# cell, so the lane's own wire to the pin is counted outside.
if {[info exists ::env(CHECK_BUDGET_OUT)]} {
  set handle [open $::env(CHECK_LANE_SDC)]
  set lane_sdc [read $handle]
  close $handle

  # Budget tables: interface, ports, max and, where given, min (else 0)
  proc budget_table {sdc name} {
    if {![regexp "set $name \\{(.*?)\\n\\}" $sdc -> body]} {
      error "flat: $name not found in the lane constraints"
    }
    set table {}
    foreach line [split $body \n] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[catch {llength $line} length] || $length ni {3 4}
          || ![string is double -strict [lindex $line 2]]} {
        error "flat: budget line not understood: $line"
      }
      set min [expr {$length == 4 ? [lindex $line 3] : 0}]
      lappend table [list [lindex $line 0] [lindex $line 1] [lindex $line 2] $min]
    }
    return $table
  }
  set input_budgets  [budget_table $lane_sdc input_budgets]
  set output_budgets [budget_table $lane_sdc output_budgets]
  if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $lane_sdc -> setup_uncertainty]
      || ![regexp {set_clock_uncertainty -hold ([\d.]+)} $lane_sdc -> hold_uncertainty]} {
    error "flat: clock uncertainty not found in $::env(CHECK_LANE_SDC)"
  }
  set period [get_property [get_clocks clk] period]

  # Interface and budgets of a port, from the first interface that matches
  proc port_budget {port budgets} {
    foreach entry $budgets {
      lassign $entry interface patterns max min
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          return [list $interface $max $min]
        }
      }
    }
    return {}
  }

  # Arrivals and required times of a lane pin's inner net, one list each
  # for late and early
  proc pin_times {lane bit direction check} {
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
        set arrival [get_property $pin arrival_${check}_$edge]
        set slack   [get_property $pin slack_${check}_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack]
            || abs($arrival) > 1e9 || abs($slack) > 1e9} {
          continue
        }
        set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
        lappend times [list $arrival $required]
      }
    }
    return $times
  }

  # Worse of two figures where a smaller one is worse; empty means untimed
  proc worse {old new} {
    if {$old eq ""} {
      return $new
    }
    if {$new eq ""} {
      return $old
    }
    return [expr {min($old, $new)}]
  }
  proc larger {old new} {
    if {$old eq ""} {
      return $new
    }
    if {$new eq ""} {
      return $old
    }
    return [expr {max($old, $new)}]
  }

  set rows {}
  foreach lane $lanes {
    foreach check {max min} {
      set total 0.0
      set count 0
      foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match $lane/* [get_full_name $pin]]} {
          set total [expr {$total + [get_property $pin arrival_${check}_rise]}]
          incr count
        }
      }
      if {$count == 0} {
        error "flat: no registers found in $lane"
      }
      set mean($check) [expr {$total / $count}]
    }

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
      lassign $budget interface max_budget min_budget
      set inner [expr {$direction eq "input" ? "input" : "output"}]

      # Setup at the slow corner
      set setup ""
      set outside_max ""
      if {$corner eq "slow"} {
        foreach time [pin_times $lane $bit $inner max] {
          lassign $time arrival required
          if {$direction eq "input"} {
            set delay [expr {$arrival - $mean(max)}]
          } else {
            set delay [expr {$mean(max) + $period - $setup_uncertainty - $required}]
          }
          set setup [worse $setup [expr {$max_budget - $delay}]]
          set outside_max [larger $outside_max $delay]
        }
      }

      # Hold at every corner
      set hold ""
      set outside_min ""
      foreach time [pin_times $lane $bit $inner min] {
        lassign $time arrival required
        if {$direction eq "input"} {
          set delay [expr {$arrival - $mean(min)}]
        } else {
          set delay [expr {$mean(min) + $hold_uncertainty - $required}]
        }
        set hold [worse $hold [expr {$delay - $min_budget}]]
        set outside_min [expr {$outside_min eq "" ? $delay : min($outside_min, $delay)}]
      }

      set key [list $port $direction $lane]
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] - - - - bits old_setup old_hold old_max old_min
        set setup       [worse $old_setup $setup]
        set hold        [worse $old_hold $hold]
        set outside_max [larger $old_max $outside_max]
        if {$old_min ne ""} {
          set outside_min [expr {$outside_min eq "" ? $old_min : min($old_min, $outside_min)}]
        }
        incr bits
      } else {
        set bits 1
      }
      dict set rows $key [list $interface $max_budget $min_budget {} $bits $setup $hold $outside_max $outside_min]
    }
  }

  # One line for each port and instance. checks/budget_table.py joins the
  # sessions into the table.
  proc figure {value} {
    expr {$value eq "" ? "untimed" : [format %.1f $value]}
  }
  file mkdir $::env(CHECK_BUDGET_OUT)
  set csv_file $::env(CHECK_BUDGET_OUT)/${mode}_$corner.csv
  set handle [open $csv_file w]
  puts $handle "# Generated by checks/flat_timing.tcl. Lane: $lane_source. Top: $top_source."
  puts $handle "# Lane constraints: $::env(CHECK_LANE_SDC). Mode $mode, corner $corner."
  puts $handle "port,direction,interface,instance,bits,max_budget_ps,min_budget_ps,setup_slack_ps,hold_slack_ps,outside_max_ps,outside_min_ps"
  dict for {key value} $rows {
    lassign $key port direction lane
    lassign $value interface max_budget min_budget - bits setup hold outside_max outside_min
    puts $handle [join [list $port $direction $interface $lane $bits $max_budget $min_budget \
      [figure $setup] [figure $hold] [figure $outside_max] [figure $outside_min]] ,]
  }
  close $handle
  lappend summary [format "%-28s %s" "port budgets" $csv_file]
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
