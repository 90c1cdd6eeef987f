# ============================================================================
# strip_trial.tcl : route one dispatch buffer macro with its strip
# ============================================================================

# The placed top is cut down to a window from the west edge of the core to
# just past the westmost dispatch buffer macro, with the strip logic that the
# placer left there. All other cells, the lanes and the other two macros are
# removed, and the nets that remain are routed in full. The trial passes when the router leaves no
# violation and every signal pin of the macro that has a net is reached.

source $::env(FLOW_DIR)/vxu/settings.tcl
set stage_db $::env(FLOW_TRIAL_DB)
set untimed 1
source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(FLOW_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master
      && [string match [lindex $macro_plan 0] [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "no dispatch buffer macro matches [lindex $macro_plan 0]"
}
set window_x1 [expr {[[$macro getBBox] xMax] + round($trial_margin * $dbu)}]

set strip_top 0
foreach row [$block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}

# The scan tie net is kept whole in the top, and must give way here.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $window_x1 || [$box yMax] > $strip_top} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts [format "trial window: x up to %.3f um, y up to %.3f um, %d cells kept, %d removed" \
  [expr {$window_x1 / double($dbu)}] [expr {$strip_top / double($dbu)}] \
  [llength [$block getInsts]] $removed]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -guide_file $out/route.guide
detailed_route -output_drc $out/route_drc.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A macro pin counts as reached when its net carries wire.
set pins    0
set reached 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr pins
  if {[$net getWire] ne "NULL"} {
    incr reached
  }
}

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}

set summary [list \
  [format "%-28s %s"  macro [$macro getName]] \
  [format "%-28s %s"  orientation [$macro getOrient]] \
  [format "%-28s %d"  "signal pins with a net" $pins] \
  [format "%-28s %d"  "pins reached" $reached] \
  [format "%-28s %d"  "router violations" $violations]]
set handle [open $out/strip_trial.summary w]
foreach line $summary {
  puts $line
  puts $handle $line
}
close $handle

write_db  $out/routed.odb
write_def $out/routed.def

if {$violations > 0 || $reached < $pins} {
  error "strip trial: $violations violations, $reached of $pins macro pins reached"
}
