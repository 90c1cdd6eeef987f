# ============================================================================
# checks.tcl : constraint, macro and supply checks that stop the flow
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any finding of these checks is a fault: an unconstrained endpoint, an
# unclocked register, a loop or a generated clock without its master. Tagged
# log messages that the timer prints meanwhile are not findings.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_lines {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[string trim $line] ne "" && ![string match {\[*} $line]} {
    lappend setup_lines $line
  }
}
if {[llength $setup_lines] > 0} {
  puts [join $setup_lines \n]
  lappend faults "constraints: [llength $setup_lines] lines from check_setup"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin must sit on a supply net of its own kind.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 20} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 0} {
  lappend faults "supplies: $loose supply pins off their nets"
}

foreach net {VDD VSS} {
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend faults "supplies: $net grid is not connected ($message)"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {$stage ne "floorplan"} {
  if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts "FLOW-CHECK $fault"
}
if {[llength $faults] > 0} {
  error "$stage checks: [llength $faults] faults"
}
puts "$stage checks: constraints, macros and supplies clean"
