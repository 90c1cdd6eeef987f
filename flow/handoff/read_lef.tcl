# ============================================================================
# read_lef.tcl : unit abstract against its slow timing view
# ============================================================================

set handoff  $::env(HANDOFF_DIR)
set platform $::env(HANDOFF_PLATFORM)
set top      $::env(HANDOFF_TOP)
set step     lef-$top

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract must read on the kit's technology, hold a block of the level's
# name whose pins are those of the slow view, and give every signal pin a
# shape.
set faults {}
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $handoff/lef/$top.lef} error]} {
  lappend faults "lef/$top.lef does not read ([lindex [split $error \n] 0])"
}
set master [[ord::get_db] findMaster $top]
if {[llength $faults] == 0 && $master eq "NULL"} {
  lappend faults "lef/$top.lef holds no macro $top"
}

if {[catch {read_liberty $handoff/lib/${top}_slow.lib} error]} {
  lappend faults "lib/${top}_slow.lib does not read ([lindex [split $error \n] 0])"
}

if {[llength $faults] == 0} {
  if {[$master getType] ne "BLOCK"} {
    lappend faults "macro $top is of class [$master getType], not BLOCK"
  }
  set signal_pins {}
  set bare_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend signal_pins [$term getName]
    if {[llength [$term getMPins]] == 0} {
      lappend bare_pins [$term getName]
    }
  }
  set signal_pins [lsort $signal_pins]
  set view_pins [lsort [lmap pin [get_lib_pins ${top}_slow/$top/*] {get_name $pin}]]
  set missing [lmap pin $view_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
  set extra   [lmap pin $signal_pins {expr {$pin in $view_pins ? [continue] : $pin}}]
  set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]]]
  puts [format "%-10s %s, %d signal pins, %d of the view missing, %d extra, %d without a shape" \
    $top $size [llength $signal_pins] [llength $missing] [llength $extra] [llength $bare_pins]]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    lappend faults "lef/$top.lef differs from the slow view's pins: missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
  }
  if {[llength $bare_pins] > 0} {
    lappend faults "lef/$top.lef has pins without a shape: [lrange $bare_pins 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts $fault
}
if {[llength $faults] > 0} {
  puts "handoff $step FAIL: [lindex $faults 0]"
  exit 1
}
puts "handoff $step PASS: macro $top of $size with the [llength $signal_pins] pins of lib/${top}_slow.lib"
