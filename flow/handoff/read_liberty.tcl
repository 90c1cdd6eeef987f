# ============================================================================
# read_liberty.tcl : lane timing views against the lane netlist
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set corners {slow typ fast}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each view must read, hold the one cell vxu_lane, and give it the ports of
# the lane netlist, bit for bit.
set faults {}
foreach corner $corners {
  if {[catch {read_liberty $handoff/lib/vxu_lane_$corner.lib} error]} {
    lappend faults "lib/vxu_lane_$corner.lib does not read ([lindex [split $error \n] 0])"
  }
}

if {[catch {link_level vxu_lane} error]} {
  lappend faults "netlist/vxu_lane.v does not link ([lindex [split $error \n] 0])"
  set ports {}
} else {
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
}

foreach corner $corners {
  set library vxu_lane_$corner
  if {[llength [get_libs -quiet $library]] == 0} {
    continue
  }
  set cells [lmap cell [get_lib_cells -quiet $library/*] {get_name $cell}]
  if {$cells ne "vxu_lane"} {
    lappend faults "$library holds cells {$cells}, not vxu_lane"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins $library/vxu_lane/*] {get_name $pin}]]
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
  puts "handoff liberty FAIL: [lindex $faults 0]"
  exit 1
}
puts "handoff liberty PASS: [llength $corners] views of vxu_lane, each with the [llength $ports] ports of netlist/vxu_lane.v"
