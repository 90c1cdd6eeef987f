# ============================================================================
# read_spef.tcl : parasitics of one level read on its netlist
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set top  $::env(HANDOFF_TOP)
set step spef-$top

link_level $top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One file for every corner, or one for each corner of the sign-off run.
# Every warning of the reader fails, since each names a net, pin or design
# that the netlist does not have.
set files {}
foreach name [list $top.spef ${top}_SS.spef ${top}_TT.spef ${top}_FF.spef] {
  if {[file exists $handoff/spef/$name]} {
    lappend files spef/$name
  }
}

set faults {}
if {[llength $files] == 0} {
  lappend faults "no SPEF of $top in $handoff/spef"
}
foreach file $files {
  sta::redirect_string_begin
  set failed [catch {read_spef $handoff/$file} error]
  set output [sta::redirect_string_end]
  puts $output
  set warnings [lsearch -all -inline -regexp [split $output \n] {^\[(WARNING|ERROR) }]
  if {$failed} {
    lappend faults "$file does not read ([lindex [split $error \n] 0])"
  } elseif {[llength $warnings] > 0} {
    lappend faults "$file gives [llength $warnings] warnings, first: [lindex $warnings 0]"
  }

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  puts [format "%-24s %s drivers without parasitics" $file $unannotated]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
  puts "handoff $step FAIL: [lindex $faults 0]"
  exit 1
}
puts "handoff $step PASS: [join $files {, }] on netlist/$top.v without a warning,\
  $unannotated drivers without parasitics"
