# ============================================================================
# escape_window.tcl : one turned macro routed with or without pin escapes
# ============================================================================

source $::env(FLOW_DIR)/vxu/settings.tcl
source $::env(FLOW_DIR)/vxu/backend.tcl
set out $::env(FLOW_OUT)
set escape $::env(FLOW_ESCAPE)
if {[info exists ::env(FLOW_ESCAPE_WIDTH)]} {
  set escape_width $::env(FLOW_ESCAPE_WIDTH)
}
file mkdir $out

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The macro's signal pins are read from its LEF. Every input is driven by a
# flop of its own and every output loads one, and all clocks share one port.
set handle [open $::env(FLOW_PLATFORM)/lef/$macro_master.lef]
set lef [read $handle]
close $handle

set buses {}
foreach {match name bit direction use} [regexp -all -inline \
    {PIN (\w+)(?:\[(\d+)\])?\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $lef] {
  if {$use ne "SIGNAL" && $use ne "CLOCK"} {
    continue
  }
  set width [expr {$bit eq "" ? 0 : $bit + 1}]
  if {[dict exists $buses $name]} {
    set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
  }
  dict set buses $name [list $direction $width]
}

set lines [list "module escape_window (clk);" "  input clk;"]
set ports {}
set flops 0
dict for {name entry} $buses {
  lassign $entry direction width
  if {[string match *clk $name]} {
    lappend ports ".$name\(clk\)"
    continue
  }
  set bits [expr {max($width, 1)}]
  if {$width > 0} {
    lappend lines "  wire \[[expr {$width - 1}]:0\] $name;"
  } else {
    lappend lines "  wire $name;"
  }
  lappend ports ".$name\($name\)"
  for {set bit 0} {$bit < $bits} {incr bit} {
    set signal [expr {$width > 0 ? "$name\[$bit\]" : $name}]
    if {$direction eq "INPUT"} {
      lappend lines "  $window_flop flop_$flops (.CLK(clk), .QN($signal));"
    } else {
      lappend lines "  $window_flop flop_$flops (.CLK(clk), .D($signal));"
    }
    incr flops
  }
}
lappend lines "  $macro_master u_macro ([join $ports {, }]);" "endmodule"

set netlist $out/escape_window.v
set handle [open $netlist w]
puts $handle [join $lines \n]
close $handle

set ::env(FLOW_NETLIST)    $netlist
set ::env(FLOW_TOP)        escape_window
set ::env(FLOW_BLOCK_LEFS) {}
set ::env(FLOW_BLOCK_LIBS) {}
set untimed 1
source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set macro      [[ord::get_db] findMaster $macro_master]

# Turned, the macro's height runs east to west.
set core_x0 [expr {$edge_sites * $site_width}]
set core_y0 [expr {$edge_rows * $row_height}]
set span    [expr {[$macro getHeight] + 2 * round($window_margin * $dbu)}]
set core_x1 [expr {$core_x0 + ($span + $site_width - 1) / $site_width * $site_width}]
set core_y1 [expr {$core_y0 + $window_rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [um [expr {$core_x1 + $core_x0}]] [um [expr {$core_y1 + $core_y0}]]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

# Origin on the grid where the pin centres meet the M4 and M5 tracks, at
# the core's south-west corner
set grid    [expr {round($macro_y_grid * $dbu)}]
set phase_x [expr {round($turned_x_phase * $dbu)}]
set phase_y [expr {round($turned_y_phase * $dbu)}]
set macro_x [expr {($core_x0 - $phase_x + $grid - 1) / $grid * $grid + $phase_x}]
set macro_y [expr {($core_y0 - $phase_y + $grid - 1) / $grid * $grid + $phase_y}]

set macro_inst [$block findInst u_macro]
place_macro -macro_name u_macro -orientation $window_orient -location [list [um $macro_x] [um $macro_y]] -exact
$macro_inst setPlacementStatus FIRM
set macro_box [$macro_inst getBBox]
puts [format "macro u_macro %s at %.3f %.3f to %.3f %.3f um, %d flops" [$macro_inst getOrient] \
  [um [$macro_box xMin]] [um [$macro_box yMin]] [um [$macro_box xMax]] [um [$macro_box yMax]] $flops]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/tap.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name window
add_pdn_stripe -grid window -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid window -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid window -layer M5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid window -layer M6 -width $m6_strap_width \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}] -snap_to_grid
add_pdn_connect -grid window -layers {M1 M2}
add_pdn_connect -grid window -layers {M2 M5}
add_pdn_connect -grid window -layers {M5 M6}

# M5 straps stay off the macro and its halo, as in the top, so that the pin
# row keeps its M5 tracks.
set halo [expr {round($macro_halo * $dbu)}]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [expr {[$macro_box yMax] + $halo}]]
pdngen
odb::dbObstruction_destroy $keepout

# ----------------------------------------------------------------------------
# Clock port and placement
# ----------------------------------------------------------------------------

place_pin -pin_name clk -layer [lindex $south_pin_layers 0] \
  -location [list [um [expr {($core_x0 + $core_x1) / 2}]] [um [expr {$core_y1 + $core_y0}]]] \
  -force_to_die_boundary

global_placement -density $place_density
detailed_placement
filler_placement $fill_masters
global_connect
check_placement -verbose

write_def $out/placed.def

# ----------------------------------------------------------------------------
# Escapes and route
# ----------------------------------------------------------------------------

# The stubs are checked on their own before the router can move them.
if {$escape} {
  source $::env(FLOW_DIR)/vxu/pin_escape.tcl
  write_def $out/escaped.def
  drt::check_drc -output_file $out/stubs_drc.rpt
}

global_route -guide_file $out/route.guide
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A pin counts as reached when its net carries more wire than its stubs.
if {!$escape} {
  set escaped_nets {}
}
set pins    0
set reached 0
foreach iterm [$macro_inst getITerms] {
  set net [$iterm getNet]
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
    continue
  }
  incr pins
  set stubs [expr {[dict exists $escaped_nets [$net getName]] ? [dict get $escaped_nets [$net getName]] : 0}]
  if {[$net getWire] ne "NULL" && [[$net getWire] getLength] > $stubs} {
    incr reached
  }
}

set violations 0
set at_pins 0
set pin_row [$macro_box yMax]
set handle [open $out/route_drc.rpt]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]
      && $y1 >= [um $pin_row] - 0.2 && $y0 <= [um $pin_row] + 0.3} {
    incr at_pins
  }
}

set summary [list \
  [format "%-30s %s"  "pin escapes" [expr {$escape ? "on" : "off"}]] \
  [format "%-30s %s"  orientation [$macro_inst getOrient]] \
  [format "%-30s %d"  "signal pins with a net" $pins] \
  [format "%-30s %d"  "pins reached" $reached] \
  [format "%-30s %d"  "router violations" $violations] \
  [format "%-30s %d"  "of them at the pin row" $at_pins]]
set handle [open $out/escape_window.summary w]
foreach line $summary {
  puts $line
  puts $handle $line
}
close $handle

write_db  $out/routed.odb
write_def $out/routed.def
