# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

# Words of the command line, as name and value pairs
set options [dict create blackbox {} macro_libs {} lefs {} threads 3 {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count [dict get $options threads]

# The first file sets the time unit, so the cells in ps come before the macros in ns.
foreach lib [concat [dict get $options libs] [dict get $options macro_libs]] {
  read_liberty $lib
}
set_dont_use [dict get $options dont_use]

foreach lef [dict get $options lefs] {
  read_lef $lef
}

# Paths between registers are built 5% longer than the constraints' late
# derate says, because placement and the clock tree lose time that the
# estimate does not see.
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $top -include [dict get $options include]]
foreach box [dict get $options blackbox] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $options files]

# Registers keep their names and polarity, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Kept cells
# A clock gate whose enable is tied high would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist $out/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 3 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

# Cell counts by kind
set kinds {buffers BUF* ties TIE* registers {DFF* SDF*} clock_gates ICG* blocks {fakeregfile* vxu_lane}}
set counts [dict create cells 0 logic 0 buffers 0 ties 0 registers 0 clock_gates 0 blocks 0]
set areas  [dict create cells 0.0 blocks 0.0]
set usage [open $out/cell_usage.txt]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*(\d+)\s+([\d.]+\s+)?(\S+_ASAP7_\S+|fakeregfile\S*|vxu_lane)\s*$} $line -> number area cell]} {
    continue
  }
  set area [expr {$area eq "" ? 0.0 : $area}]
  dict incr counts cells $number
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        dict incr counts $kind $number
      }
    }
  }
  if {[string match fakeregfile* $cell] || $cell eq "vxu_lane"} {
    dict set areas blocks [expr {[dict get $areas blocks] + $area}]
  }
}
close $usage

# Logic cells leave out buffers, ties and blocks, as the size check does.
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts blocks]}]

set summary [open $out/counts.txt w]
puts $summary [format "%-16s %s" level $top]
dict for {kind number} $counts {
  puts $summary [format "%-16s %8d" $kind $number]
}
puts $summary [format "%-16s %10.1f" cell_area_um2 [expr {[dict get $areas cells] - [dict get $areas blocks]}]]
puts $summary [format "%-16s %10.1f" block_area_um2 [dict get $areas blocks]]
close $summary
