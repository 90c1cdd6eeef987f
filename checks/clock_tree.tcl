# ============================================================================
# clock_tree.tcl : insertion delay and skew against the clock budgets
# ============================================================================

source $::env(CHECK_DIR)/load_design.tcl

set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Limits bind at the slow corner. The other corners are reported only.
set lane_latency_max   320.0
set lane_skew_max       80.0
set trunk_max          250.0
set own_spread_max      20.0
set unit_latency_max   590.0
set unit_skew_max      100.0
set judged [expr {$corner eq "slow"}]

# Each lane's trunk is also held to the source latency that the lane's
# constraint set assumes for it (set_clock_latency -source in the lane
# constraints that CHECK_LANE_SDC names), since that one set describes the
# lane in each of its four places.
set lane_source_latency ""
if {$level eq "vxu"} {
  set handle [open $::env(CHECK_LANE_SDC)]
  set lane_sdc [read $handle]
  close $handle
  if {![regexp -line {^set_clock_latency -source ([\d.]+) \[get_clocks clk\]$} $lane_sdc \
          -> lane_source_latency]} {
    error "clock: no source latency of clk in $::env(CHECK_LANE_SDC)"
  }
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Sinks are the clock pins of every edge-triggered register and of every
# register file macro. Arrivals are late rising arrivals counted from the
# clk port, so the source latency of the lane constraints drops out.
set port_arrival [get_property [get_ports clk] arrival_max_rise]

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach name {rclk wclk} {
    lappend sinks [get_pins [get_full_name $cell]/$name]
  }
}
if {[llength $sinks] == 0} {
  error "clock: no clock sinks found"
}

set lines {}
set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock: $name has no clock arrival ($arrival)"
  }
  set latency [expr {$arrival - $port_arrival}]
  dict set arrivals $name $latency
  lappend lines [format "%9.1f  %s" $latency $name]
}

set failures {}
set summary [list [format "%-36s %s" "level" $level] [format "%-36s %s" "corner" $corner] \
  [format "%-36s %d" "clock sinks" [dict size $arrivals]]]

# Arrival at a lane's clock pin, taken at the cells inside the lane that the
# pin's net reaches
proc lane_pin_arrival {lane} {
  set latest ""
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "clock: no cell inside $lane is reached by its clk pin"
  }
  return [expr {$latest - $::port_arrival}]
}

proc judge {name value limit} {
  lappend ::summary [format "%-36s %9.1f ps   limit %6.1f" $name $value $limit]
  if {$::judged && $value > $limit} {
    lappend ::failures [format "%s %.1f ps over %.1f ps" $name $value $limit]
  }
}

# ----------------------------------------------------------------------------
# Lane alone
# ----------------------------------------------------------------------------

if {$level eq "lane"} {
  set values [dict values $arrivals]
  set latest   [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  lappend summary [format "%-36s %9.1f ps" "earliest sink" $earliest]
  judge "latest sink" $latest $lane_latency_max
  judge "skew" [expr {$latest - $earliest}] $lane_skew_max
}

# ----------------------------------------------------------------------------
# Flat unit
# ----------------------------------------------------------------------------

if {$level eq "vxu"} {
  set own {}
  set lane_sinks {}
  dict for {name latency} $arrivals {
    if {[regexp {^(u_lane\d+)/} $name -> lane]} {
      dict lappend lane_sinks $lane $latency
    } else {
      lappend own $latency
    }
  }
  if {[llength $own] == 0} {
    error "clock: the top has no sinks of its own"
  }

  # Each lane: trunk to its pin, and its own tree from the pin
  set means {}
  foreach lane $lanes {
    if {![dict exists $lane_sinks $lane]} {
      error "clock: no sinks found in $lane"
    }
    set values [dict get $lane_sinks $lane]
    set pin_arrival [lane_pin_arrival $lane]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend means $mean
    judge "$lane trunk to clk pin" $pin_arrival $trunk_max
    judge "$lane trunk, lane set's latency" $pin_arrival $lane_source_latency
    judge "$lane latest from its pin" [expr {[tcl::mathfunc::max {*}$values] - $pin_arrival}] $lane_latency_max
    judge "$lane skew" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $lane_skew_max
    lappend summary [format "%-36s %9.1f ps" "$lane mean arrival" $mean]
  }

  # The top's own sinks against the lanes' mean arrival
  set lanes_mean [expr {[tcl::mathop::+ {*}$means] / double([llength $means])}]
  lappend summary [format "%-36s %9.1f ps" "lanes' mean arrival" $lanes_mean]
  set own_early [expr {[tcl::mathfunc::min {*}$own] - $lanes_mean}]
  set own_late  [expr {[tcl::mathfunc::max {*}$own] - $lanes_mean}]
  lappend summary [format "%-36s %+9.1f ps" "own sinks, earliest from mean" $own_early]
  lappend summary [format "%-36s %+9.1f ps" "own sinks, latest from mean" $own_late]
  judge "own sinks, spread from mean" [expr {max(abs($own_early), abs($own_late))}] $own_spread_max

  set values [dict values $arrivals]
  judge "latest sink" [tcl::mathfunc::max {*}$values] $unit_latency_max
  judge "skew across the hierarchy" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $unit_skew_max
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle "# Generated by checks/clock_tree.tcl"
puts $handle [join $summary \n]
puts $handle ""
puts $handle "# latency ps, sink"
puts $handle [join [lsort -real -decreasing -index 0 $lines] \n]
close $handle

puts [join $summary \n]
if {[llength $failures] > 0} {
  puts "CLOCK FAIL: [join $failures {; }]"
  exit 1
}
puts "CLOCK PASS ($corner[expr {$judged ? "" : ", reported only"}])"
