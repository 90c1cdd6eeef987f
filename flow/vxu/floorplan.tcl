# ============================================================================
# floorplan.tcl : top outline, lanes, macros, regions, pins and grid
# ============================================================================

source $::env(FLOW_DIR)/vxu/settings.tcl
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
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set lane        [[ord::get_db] findMaster $partition_master]
set lane_width  [$lane getWidth]
set lane_height [$lane getHeight]

# Everything in database units from here to the floorplan call. The lanes
# stand on the grid that keeps their pins on the top's tracks, so the channels
# come out a little over their nominal width.
set grid       [expr {round($lane_grid * $dbu)}]
set core_x0    [expr {$edge_sites * $site_width}]
set core_y0    [expr {$edge_rows * $row_height}]
set lane_x0    [expr {($core_x0 + $grid - 1) / $grid * $grid}]
set lane_pitch [expr {($lane_width + round($channel_width * $dbu) + $grid - 1) / $grid * $grid}]
set lanes_x1   [expr {$lane_x0 + 3 * $lane_pitch + $lane_width}]
set core_x1    [expr {$core_x0 + ($lanes_x1 - $core_x0 + $site_width - 1) / $site_width * $site_width}]
set strip_top  [expr {$core_y0 + $strip_rows * $row_height}]
set core_y1    [expr {$strip_top + $lane_height}]
set die_x1     [expr {$core_x1 + $core_x0}]
set die_y1     [expr {$core_y1 + $core_y0}]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows only in the strip
# The lanes and the channels between them hold no cells of the top.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master
      && [regexp "^$partition_pattern\$" [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  error "lane instances found: [dict keys $lanes]"
}

dict for {index inst} $lanes {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list [um $x] [um $strip_top]] -exact
}

# ----------------------------------------------------------------------------
# Dispatch buffer macros
# ----------------------------------------------------------------------------

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "dispatch buffer macro $pattern: [llength $found] instances match"
  }
  return [lindex $found 0]
}

set macro       [[ord::get_db] findMaster $macro_master]
set macro_width [$macro getWidth]
set y_grid      [expr {round($macro_y_grid * $dbu)}]
set macro_y     [expr {($core_y0 + $y_grid - 1) / $y_grid * $y_grid}]
set channel     [expr {round($pin_channel * $dbu)}]

# West to east: dispatch band, channel, high copy with its pins west, low
# copy with its pins east back to back with it, channel, steering band,
# channel, scalar copy with its pins west
set dispatch_x0 $core_x0
set dispatch_x1 [expr {$core_x0 + round($dispatch_width * $dbu)}]
set high_x      [expr {$dispatch_x1 + $channel}]
set low_x       [expr {$high_x + $macro_width}]
set steering_x0 [expr {$low_x + $macro_width + $channel}]
set steering_x1 [expr {$steering_x0 + round($steering_width * $dbu)}]

# The scalar copy faces west like the high copy and takes the same phase on
# the M5 tracks, which widens its channel by up to a track. Off that phase
# the router reached its pins from an M5 track inside the macro, and each
# via's M4 landing met the macro's supply stripes 24 nm behind the pin.
set m5_pitch    [[[ord::get_db_tech] findLayer M5] getPitchX]
set scalar_x    [expr {$high_x + ($steering_x1 + $channel - $high_x + $m5_pitch - 1) / $m5_pitch * $m5_pitch}]
set west_end    [expr {$scalar_x + $macro_width + $channel}]

foreach {pattern orient} $macro_plan x [list $high_x $low_x $scalar_x] {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -orientation $orient -location [list [um $x] [um $macro_y]] -exact
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-44s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/tap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/vxu/pdn.tcl

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

# The swap makes new instances, so it comes before the regions take theirs.
source $::env(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# The placer closes a region to every cell that is not a member, so each
# region is just large enough for its members at the region density. The
# rest of the strip stays open to the logic between regions, the macro clock
# gates and the repair buffers.
#
# Synthesis keeps the module path only in the names of registers. Outside the
# port blocks a gate joins a region when every load that it drives, directly
# or through other gates, is a register of that region or one of its ports,
# so the logic moves with its registers. A port block's region holds its
# registers alone, because its logic faces the lane above it and would crowd
# the band.
set labels {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set free 0
  foreach pattern $region_free_patterns {
    if {[string match $pattern $name]} {
      set free 1
    }
  }
  if {$free} {
    continue
  }
  foreach {region patterns} $region_patterns {
    foreach pattern $patterns {
      if {![dict exists $labels $name] && [string match $pattern $name]} {
        dict set labels $name $region
      }
    }
  }
}

# Ports of the dispatch and completion interfaces count as the dispatch
# band's, and those of the AXI4-Lite interface as the AXI region's.
proc port_label {bterm} {
  set name [$bterm getName]
  foreach prefix $::west_pins {
    if {[string match ${prefix}* $name]} {
      return dispatch
    }
  }
  foreach prefix $::east_pins {
    if {[string match ${prefix}* $name]} {
      return axi
    }
  }
  return {}
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $labels [$inst getName]] || [$master isSequential] || [$master isBlock]
        || [$master getType] ne "CORE"} {
      continue
    }
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [port_label $bterm]
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set name [[$load getInst] getName]
          lappend found [expr {[dict exists $labels $name] ? [dict get $labels $name] : {}}]
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && [lindex $found 0] ne ""} {
      dict set labels [$inst getName] [lindex $found 0]
      set changed 1
    }
  }
}

foreach inst [$block getInsts] {
  if {[regexp "^$port_block_pattern\\." [$inst getName]] && ![[$inst getMaster] isBlock]} {
    regexp "^$port_block_pattern" [$inst getName] -> index
    dict set labels [$inst getName] port_block$index
  }
}

proc region_members {name} {
  set block   [ord::get_db_block]
  set members {}
  set area    0.0
  dict for {inst_name label} $::labels {
    if {$label eq $name} {
      set inst [$block findInst $inst_name]
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    error "region $name has no cells"
  }
  list $members $area
}

# Rows that a band of this width needs for an area at the region density
proc band_rows {area width} {
  set rows [expr {int(ceil($area / $width / $::row_height / $::region_density))}]
  expr {max($rows, $::region_min_rows)}
}

proc add_region {name boxes} {
  set block [ord::get_db_block]
  lassign [region_members $name] members area
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
    set room [expr {$room + double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "region %-18s %8.3f %8.3f to %8.3f %8.3f um" $name [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-18s %5d cells, %7.1f um2, %4.1f %% of its area" $name [llength $members] \
    [expr {$area / $::dbu / $::dbu}] [expr {100.0 * $area / $room}]]
}

# Dispatch and steering bands
# Each stands on the south edge of the core beside its macros, and leaves the
# rows above it to the logic between them.
set macro_rows [expr {[$macro getHeight] / $row_height}]
foreach {name x0 x1} [list dispatch $dispatch_x0 $dispatch_x1 steering $steering_x0 $steering_x1] {
  set rows [band_rows [lindex [region_members $name] 1] [expr {$x1 - $x0}]]
  if {$rows > $macro_rows} {
    error "region $name needs $rows rows beside macros of $macro_rows"
  }
  add_region $name [list [list $x0 $core_y0 $x1 [expr {$core_y0 + $rows * $row_height}]]]
}

# Mask unit, AXI4-Lite registers and port blocks along the top of the strip
set centre    [expr {($core_x0 + $core_x1) / 2}]
set mask_half [expr {round($mask_unit_width * $dbu / 2)}]
set east_edge [expr {$core_x1 - round($east_width * $dbu)}]

foreach {name x0 x1} [list mask_unit [expr {$centre - $mask_half}] [expr {$centre + $mask_half}] \
                           axi $east_edge $core_x1] {
  set rows [band_rows [lindex [region_members $name] 1] [expr {$x1 - $x0}]]
  add_region $name [list [list $x0 [expr {$strip_top - $rows * $row_height}] $x1 $strip_top]]
}

# Lane 0's port block also takes the rows over the macros' halo, under the
# lane's micro-op and store pins.
set macro_top   [expr {$macro_y + [$macro getHeight] + round($macro_halo * $dbu)}]
set over_macros [expr {$core_y0 + ($macro_top - $core_y0 + $row_height - 1) / $row_height * $row_height}]
dict for {index inst} $lanes {
  set x0 [[$inst getBBox] xMin]
  set x1 [expr {min([[$inst getBBox] xMax], $east_edge)}]
  if {$index == 1} {
    set x1 [expr {$centre - $mask_half}]
  }
  if {$index == 2} {
    set x0 [expr {$centre + $mask_half}]
  }
  set area  [lindex [region_members port_block$index] 1]
  set boxes {}
  if {$index == 0} {
    set x0 $west_end
    lappend boxes [list $core_x0 $over_macros $west_end $strip_top]
    set area [expr {max(0.0, $area - $region_density * ($west_end - $core_x0) * ($strip_top - $over_macros))}]
  }
  set rows [band_rows $area [expr {$x1 - $x0}]]
  lappend boxes [list $x0 [expr {$strip_top - $rows * $row_height}] $x1 $strip_top]
  add_region port_block$index $boxes
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each bus gets its own stretch of its edge, sized by its width.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc constrain_stretch {edge ports start end} {
  set pitch [expr {($end - $start) / double([llength $ports])}]
  set buses {}
  foreach port $ports {
    dict lappend buses [regsub {\[\d+\]$} $port {}] $port
  }
  set position $start
  dict for {bus bits} $buses {
    set next [expr {$position + [llength $bits] * $pitch}]
    set_io_pin_constraint -pin_names $bits -region [format "%s:%.3f-%.3f" $edge $position $next]
    set position $next
  }
}

set margin    $pin_edge_margin
set strip_um  [um $strip_top]

set side_ports {}
foreach name $west_pins {
  lappend side_ports {*}[port_names ${name}*]
}
constrain_stretch left $side_ports $margin $strip_um
constrain_stretch right [port_names ${east_pins}*] $margin $strip_um

# Slices under each lane, lane 0's east of the macros
dict for {index inst} $lanes {
  set ports {}
  foreach name $lane_slice_pins bits $lane_slice_bits {
    for {set bit [expr {$index * $bits}]} {$bit < ($index + 1) * $bits} {incr bit} {
      lappend ports "${name}\[$bit\]"
    }
  }
  set box [$inst getBBox]
  set start [um [expr {max([$box xMin], $west_end)}]]
  constrain_stretch bottom $ports [expr {$start + $margin}] [expr {[um [$box xMax]] - $margin}]
}

# Shared controls in the centre channel, the top's chains beside them
set centre_ports {}
foreach name $centre_pins {
  lappend centre_ports {*}[port_names $name*]
}
foreach name {scan_in scan_out} {
  for {set bit 16} {$bit < 20} {incr bit} {
    lappend centre_ports "${name}\[$bit\]"
  }
}
set lane1 [[dict get $lanes 1] getBBox]
set lane2 [[dict get $lanes 2] getBBox]
set centre_um [um $centre]
set half [expr {[llength $centre_ports] / 2}]
constrain_stretch bottom [lrange $centre_ports 0 [expr {$half - 1}]] \
  [um [$lane1 xMax]] [expr {$centre_um - 0.5}]
constrain_stretch bottom [lrange $centre_ports $half end] \
  [expr {$centre_um + 0.5}] [um [$lane2 xMin]]
set_io_pin_constraint -pin_names [port_names ${east_end_pins}*] \
  -region [format "bottom:%.3f-%.3f" [um $core_x1] [expr {[um $die_x1] - $margin}]]

place_pin -pin_name clk -layer [lindex $south_pin_layers 0] -location [list $centre_um 0] \
  -force_to_die_boundary
place_pins -ver_layers $south_pin_layers -hor_layers $side_pin_layers \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance $margin -exclude top:*

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage floorplan
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl

write_db  $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
