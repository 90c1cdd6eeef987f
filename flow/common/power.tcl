# ============================================================================
# power.tcl : the flow's own power of a saved stage on the workload activity
# ============================================================================
#
# Reads a stage's database at the typical corner, with the extracted wires of
# a routed stage or the placement estimate before that, applies the
# workload's switching activity and writes, into FLOW_POWER_OUT:
#   power.rpt        the power report by group
#   instances.tsv    each instance: cell, internal, switching, leakage (W),
#                    whether it lies in a clock network, its area (um2)
#   nets.tsv         each net driven by a cell: driver, driver's switching
#                    power, pin and wire capacitance (fF), toggle rate (1/s),
#                    fanout
#   pins.tsv         each instance pin on a net, with its direction
# The activity file sets each pin's toggle rate and duty by name, as the
# workload on a netlist of the same synthesis gave it; a pin that it does
# not name, such as one of a buffer added later, takes the activity that the
# timer propagates from the pins before it.

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_POWER_DB)
set corners {typ}
if {[info exists ::env(FLOW_POWER_SPEF)] && $::env(FLOW_POWER_SPEF) ne ""} {
  set spef $::env(FLOW_POWER_SPEF)
}
set clock_tree_built [expr {$::env(FLOW_POWER_TREE) != 0}]
source $::env(FLOW_DIR)/common/corners.tcl
if {![info exists spef]} {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set out $::env(FLOW_POWER_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The activity file names pins with dots for the hierarchy, as the
# workload's flat netlist does, and gives each a toggle rate per second and
# a duty. Its assignments are read here and applied pin by pin; the rest of
# the file, which applies them by calls that this timer lacks, is not run.
# The rate is given per picosecond, the time unit of the libraries.
namespace eval ::so {}
set stream [open $::env(FLOW_POWER_ACTIVITY)]
set assigned 0
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr assigned
  }
}
close $stream
if {$assigned == 0} {
  error "no activity in $::env(FLOW_POWER_ACTIVITY)"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
    incr annotated
  }
}
puts "activity: $assigned entries read, $annotated pins and ports annotated"

# ----------------------------------------------------------------------------
# Report by group
# ----------------------------------------------------------------------------

report_power -corner typ -digits 5 > $out/power.rpt

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set clock_cells {}
foreach clock_net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $clock_net]] -filter "direction == output"] {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_net\tarea_um2"
set unit [$block getDbUnitsPerMicron]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  set powers [sta::instance_power $inst $scene]
  set db_inst [$block findInst $name]
  set area 0.0
  if {$db_inst ne "NULL"} {
    set m [$db_inst getMaster]
    set area [expr {double([$m getWidth]) * [$m getHeight] / $unit / $unit}]
  }
  set clocked [dict exists $clock_cells $name]
  puts $table [join [list $name $master {*}[lrange $powers 0 2] $clocked $area] \t]
}
close $table

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# A net's capacitance is read off the timer's net report, pin and wire parts,
# in fF; where the report gives a range over the edges, its upper end.
proc net_capacitance {text part} {
  if {![regexp "$part capacitance: (\[0-9.eE+\]+)(-(\[0-9.eE+\]+))?" $text -> low - high]} {
    error "no $part capacitance in the net report:\n$text"
  }
  return [expr {$high ne "" ? $high : $low}]
}
set table [open $out/nets.tsv w]
puts $table "net\tdriver\tdriver_cell\tswitching_w\tpin_f\twire_f\ttoggle_per_s\tfanout"
foreach net [get_nets *] {
  set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver_pins] != 1} continue
  set driver [get_cells -of_objects $driver_pins]
  set master [get_property $driver ref_name]
  sta::with_output_to_variable text { report_net -digits 6 $net }
  set pin_cap [net_capacitance $text Pin]
  set wire_cap [net_capacitance $text Wire]
  set activity [get_property $driver_pins activity]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set powers [sta::instance_power $driver $scene]
  puts $table [join [list [get_full_name $net] [get_full_name $driver] $master \
    [lindex $powers 1] $pin_cap $wire_cap [lindex $activity 0] $loads] \t]
}
close $table

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Every instance pin on a signal net, for the breakdown by unit, which
# follows each cell's fanout to the registers it feeds.
set table [open $out/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet"
foreach db_inst [$block getInsts] {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $table [join [list [$db_inst getName] [[$iterm getMTerm] getName] \
      [string tolower [[$iterm getMTerm] getIoType]] [$net getName]] \t]
  }
}
close $table

puts "power written to $out in [expr {[clock seconds] - $stage_start}] s"
