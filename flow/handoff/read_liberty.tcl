# ============================================================================
# read_liberty.tcl : timing views of one level against its netlist
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set top     $::env(HANDOFF_TOP)
set corners {slow typ fast}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each view must read, hold the one cell of its level, and give it the ports
# of the level's netlist, bit for bit. The views are read after the netlist
# is linked, so that the unit's own cell does not stand in for its netlist.
set faults {}
if {[catch {link_level $top} error]} {
  lappend faults "netlist/$top.v does not link ([lindex [split $error \n] 0])"
  set ports {}
} else {
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
}

foreach corner $corners {
  if {[catch {read_liberty $handoff/lib/${top}_$corner.lib} error]} {
    lappend faults "lib/${top}_$corner.lib does not read ([lindex [split $error \n] 0])"
  }
}

foreach corner $corners {
  set library ${top}_$corner
  if {[llength [get_libs -quiet $library]] == 0} {
    continue
  }
  set cells [lmap cell [get_lib_cells -quiet $library/*] {get_name $cell}]
  if {$cells ne $top} {
    lappend faults "$library holds cells {$cells}, not $top"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins $library/$top/*] {get_name $pin}]]
  set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
  set extra   [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
  puts [format "%-16s %4d pins, %d ports of the netlist missing, %d pins extra" \
    $library [llength $pins] [llength $missing] [llength $extra]]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    lappend faults "$library differs from the netlist's ports: missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts $fault
}
if {[llength $faults] > 0} {
  puts "handoff liberty-$top FAIL: [lindex $faults 0]"
  exit 1
}
puts "handoff liberty-$top PASS: [llength $corners] views of $top, each with the [llength $ports] ports of netlist/$top.v"
