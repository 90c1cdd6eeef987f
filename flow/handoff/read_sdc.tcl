# ============================================================================
# read_sdc.tcl : one hand-off constraint set read on its netlist
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set top  $::env(HANDOFF_TOP)
set sdc  $::env(HANDOFF_SDC)
set step sdc-[file rootname $sdc]

link_level $top

# ----------------------------------------------------------------------------
# Read with every query watched
# ----------------------------------------------------------------------------

# A query that matches nothing warns only where it names an object, and a
# query on the empty result of another one stays silent. Both are caught:
# the warnings from the captured output, and the empty results by wrapping
# the queries while the file is read, as the flow does.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set asked   0
set empty   {}
foreach query $queries {
  rename ::$query ::handoff_$query
  proc ::$query {args} [string map [list QUERY $query] {
    incr ::asked
    set found [::handoff_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty "QUERY $args"
    }
    return $found
  }]
}

sta::redirect_string_begin
set failed [catch {read_sdc $handoff/sdc/$sdc} error]
set output [sta::redirect_string_end]

foreach query $queries {
  rename ::$query {}
  rename ::handoff_$query ::$query
}
puts $output

# Unmatched instance, clock, library cell, net, pin and port, and a -clock
# argument that names no clock
set unmatched {}
foreach line [split $output \n] {
  if {[regexp {^\[WARNING STA-0(138|349|351|354|361|363|366)\]} $line]} {
    lappend unmatched [string trim $line]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach miss $empty {
  puts "empty query: $miss"
}
if {$failed} {
  puts "handoff $step FAIL: sdc/$sdc does not read on netlist/$top.v ([lindex [split $error \n] 0])"
  exit 1
}
if {[llength $unmatched] > 0 || [llength $empty] > 0} {
  set first [lindex [concat $unmatched $empty] 0]
  puts "handoff $step FAIL: [llength $unmatched] unmatched-object warnings and [llength $empty] empty queries\
    of $asked in sdc/$sdc on netlist/$top.v, first: $first"
  exit 1
}
puts "handoff $step PASS: sdc/$sdc on netlist/$top.v, $asked queries, none unmatched,\
  clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }]"
