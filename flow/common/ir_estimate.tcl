# ============================================================================
# ir_estimate.tcl : static IR drop of a final level by the flow's own solver
# ============================================================================
#
# An estimate beside sign-off, for a question that sign-off's locked inputs
# cannot ask: the drop with the register file macros drawing more than their
# locked power. Each instance draws the power that a sign-off run of the
# same layout listed (its power/instances.tsv, given in FLOW_IR_POWER), and
# each supply net is fed at its block pins on their highest layer, as in
# sign-off. The drop is solved once with those powers, and once for each
# case of FLOW_IR_CASES, a list of case names each followed by a list of
# masters and the power in mW added to each instance of that master. The
# results go to FLOW_IR_OUT.

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/final/$::env(FLOW_TOP).odb
set clock_tree_built 1
set corners {typ}
source $::env(FLOW_DIR)/common/corners.tcl

set out $::env(FLOW_IR_OUT)
file mkdir $out
set supply_volts 0.7

# The platform gives M8 and M9 no resistance, which stops the solver. The
# values are those of the kit's extraction rules, in ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set power [dict create]
set handle [open $::env(FLOW_IR_POWER)]
gets $handle header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "power list $::env(FLOW_IR_POWER) has the header '$header'"
}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    error "power list line $line_number not understood: $line"
  }
  dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields end]]
}
close $handle

set total 0.0
set missing 0
dict for {name entry} $power {
  if {[$block findInst $name] eq "NULL"} {
    incr missing
  }
  set total [expr {$total + [lindex $entry 1]}]
}
if {$missing > 0} {
  error "$missing instances of the power list are not in the layout"
}
puts [format "power list: %d instances, %.3f mW" [dict size $power] [expr {$total * 1e3}]]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# One source every 1.08 um along the centre line of each block pin of the net
# on the highest layer that its pins use, as wide as the pin.
proc write_sources {block net_name volts path} {
  set shapes {}
  set top_level -1
  foreach term [[$block findNet $net_name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        lappend shapes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr {max($top_level, $level)}]
      }
    }
  }
  set units [[$block getDb] getDbuPerMicron]
  set handle [open $path w]
  set count 0
  foreach shape $shapes {
    lassign $shape level x0 y0 x1 y1
    if {$level != $top_level} {
      continue
    }
    set width  [expr {double($x1 - $x0) / $units}]
    set height [expr {double($y1 - $y0) / $units}]
    set size [expr {min($width, $height)}]
    set length [expr {max($width, $height)}]
    set steps [expr {max(1, int($length / 1.08))}]
    for {set i 0} {$i < $steps} {incr i} {
      set along [expr {($i + 0.5) * $length / $steps}]
      if {$width >= $height} {
        set x [expr {double($x0) / $units + $along}]
        set y [expr {double($y0 + $y1) / 2.0 / $units}]
      } else {
        set x [expr {double($x0 + $x1) / 2.0 / $units}]
        set y [expr {double($y0) / $units + $along}]
      }
      puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "no block pin of $net_name to feed it at"
  }
  return $count
}

# ----------------------------------------------------------------------------
# Solutions
# ----------------------------------------------------------------------------
# Worst drop of a net from the voltage of each instance pin on it
proc worst_drop {path volts ground} {
  set handle [open $path]
  set worst 0.0
  set place ""
  set read 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      continue
    }
    incr read
    set drop [expr {$ground ? $value : $volts - $value}]
    if {$drop > $worst} {
      set worst $drop
      set place [join [lrange $fields 0 end-1] ,]
    }
  }
  close $handle
  if {$read == 0} {
    error "no voltage read from $path"
  }
  return [list $worst $place]
}

set cases [list base {} {*}$::env(FLOW_IR_CASES)]
set lines {}
foreach {case extras} $cases {
  foreach {master extra_mw} $extras {
    if {![string is double -strict $extra_mw]} {
      error "case $case: '$extra_mw' for $master is no power"
    }
  }
  dict for {name entry} $power {
    lassign $entry cell watts
    if {[dict exists $extras $cell]} {
      set watts [expr {$watts + [dict get $extras $cell] * 1e-3}]
    }
    if {$watts > 0.0} {
      set_pdnsim_inst_power -inst $name -power $watts -corner typ
    }
  }
  foreach {net ground} {VDD 0 VSS 1} {
    set volts [expr {$ground ? 0.0 : $supply_volts}]
    set sources [write_sources $block $net $volts $out/$net.vsrc]
    set_pdnsim_net_voltage -net $net -voltage $volts -corner typ
    analyze_power_grid -net $net -corner typ -vsrc $out/$net.vsrc \
      -voltage_file $out/$case.$net.voltage.csv
    lassign [worst_drop $out/$case.$net.voltage.csv $supply_volts $ground] drop place
    lappend lines [format "%-10s %-4s %8.3f mV %7.3f %%  at %s (%d sources)" $case $net \
      [expr {$drop * 1e3}] [expr {$drop / $supply_volts * 100.0}] $place $sources]
  }
}

set handle [open $out/ir_estimate.txt w]
puts $handle [format "%-10s %-4s %11s %9s" case net drop share]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
puts [format "runtime %d s" [expr {[clock seconds] - $stage_start}]]
