# ============================================================================
# floorplan.tcl : lane outline, macros, pins, grid, taps and scan swap
# ============================================================================

source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set core_x0    [expr {$edge_sites * [$site getWidth] / double($dbu)}]
set core_y0    [expr {$edge_rows * [$site getHeight] / double($dbu)}]
set core_x1    [expr {$core_x0 + $core_sites * [$site getWidth] / double($dbu)}]
set core_y1    [expr {$core_y0 + $core_rows * [$site getHeight] / double($dbu)}]
set die_width  [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Register file macros
# ----------------------------------------------------------------------------

# Each copy is found by its master and the letter that its wrapper instance
# carries (u_rf_a, rf_b and the like).
proc find_copy {master copy} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp -nocase "(^|\[/._\])(rf_?)?${copy}(\[/._\\\\\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register file copy $copy: [llength $found] instances of $master match"
  }
  return [lindex $found 0]
}

set master [[ord::get_db] findMaster $macro_master]

set copy_a [find_copy $macro_master a]
set copy_b [find_copy $macro_master b]
set copy_c [find_copy $macro_master c]

# Each macro stands on the M4 track grid of its pins (multiples of 0.048 um
# for R0 and MY), at the first grid point inside the core's north edge, so it
# can lie a few tens of nm below that edge. Copy B takes the first grid point
# that leaves the M4 wide-metal spacing (0.072 um) between the two copies'
# M4 obstructions, which cover each macro's full height. The grid point just
# below abutment left 0.032 um, which the router reports as a spacing
# violation between the macros.
set track   [[[ord::get_db_tech] findLayer M4] getPitchY]
set gap     [expr {round(0.072 * $dbu)}]
set north   [expr {round($core_y1 * $dbu) - [$master getHeight]}]
set north   [expr {$north / $track * $track}]
set south   [expr {($north - [$master getHeight] - $gap) / $track * $track}]
set west    [expr {round($core_x0 * $dbu)}]
set east    [expr {round($core_x1 * $dbu) - [$master getWidth]}]

place_macro -macro_name [$copy_a getName] -orientation MY \
  -location [list [expr {$west / double($dbu)}] [expr {$north / double($dbu)}]] -exact
place_macro -macro_name [$copy_b getName] -orientation MY \
  -location [list [expr {$west / double($dbu)}] [expr {$south / double($dbu)}]] -exact
place_macro -macro_name [$copy_c getName] -orientation R0 \
  -location [list [expr {$east / double($dbu)}] [expr {$north / double($dbu)}]] -exact

foreach inst [list $copy_a $copy_b $copy_c] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/tap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each bus gets its own stretch of the edge, sized by its width, so that its
# bits stay together. Each side of the clock pin is shared among its
# interfaces in the order of the settings.
proc ports_of {prefixes} {
  set ports {}
  foreach prefix $prefixes {
    set matched {}
    foreach port [get_ports -quiet ${prefix}*] {
      lappend matched [get_full_name $port]
    }
    if {[llength $matched] == 0} {
      error "no lane port starts with $prefix"
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}

proc constrain_side {groups x_start x_end} {
  set ports [ports_of [concat {*}$groups]]
  set pitch [expr {($x_end - $x_start) / double([llength $ports])}]
  set buses {}
  foreach port $ports {
    dict lappend buses [regsub {\[\d+\]$} $port {}] $port
  }
  set x $x_start
  dict for {bus bits} $buses {
    set x_next [expr {$x + [llength $bits] * $pitch}]
    set_io_pin_constraint -pin_names $bits -region [format "bottom:%.3f-%.3f" $x $x_next]
    set x $x_next
  }
}

set centre [expr {($core_x0 + $core_x1) / 2.0}]
constrain_side $pin_groups_west $pin_edge_margin [expr {$centre - $pin_clock_gap}]
constrain_side $pin_groups_east [expr {$centre + $pin_clock_gap}] [expr {$die_width - $pin_edge_margin}]

place_pin -pin_name clk -layer [lindex $pin_layers end] -location [list $centre 0] \
  -force_to_die_boundary
place_pins -ver_layers $pin_layers -hor_layers M4 \
  -exclude top:* -exclude left:* -exclude right:*

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage floorplan
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl

write_db  $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
