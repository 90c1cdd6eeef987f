# ============================================================================
# pdn.tcl : top power mesh, lane and macro connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip and mesh
# ----------------------------------------------------------------------------

# The strip's rails reach M5 straps, which meet M6 straps in the strip. M7
# straps run over the whole core and carry the M8 and M9 mesh down to the
# strip and to the lanes. The M9 straps are the unit's supply pins.

define_pdn_grid -name top -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width \
  -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

define_pdn_grid -name lanes -macro -cells $partition_master
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Dispatch buffer macros
# ----------------------------------------------------------------------------

# Upright, the macros' M4 supply stripes run east to west, parallel to the
# strip's M6 straps. The strip's M5 straps stop at the macro grid's halo, so
# the macro grid lays M5 straps of its own at the lane's pitch, joined to the
# stripes below and the M6 straps above.
define_pdn_grid -name dispatch_buffer -macro -cells $macro_master -halo $macro_pdn_halo
add_pdn_stripe -grid dispatch_buffer -layer M5 -width $m5_strap_width \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}] -snap_to_grid
add_pdn_connect -grid dispatch_buffer -layers {M4 M5}
add_pdn_connect -grid dispatch_buffer -layers {M5 M6}

# ----------------------------------------------------------------------------
# Keep-outs while the grid is built
# ----------------------------------------------------------------------------

# M5 and M6 straps stay out of the channels, which the lanes' own outlines do
# not cover. The keep-outs begin a micron above the strip, so that the
# strip's top rail keeps its straps, and they go again once the grid is
# built, so that signals can use the channels.
set keepouts {}
set lane_boxes {}
dict for {index inst} $lanes {
  lappend lane_boxes [$inst getBBox]
}
for {set i 1} {$i < [llength $lane_boxes]} {incr i} {
  set west [lindex $lane_boxes [expr {$i - 1}]]
  set east [lindex $lane_boxes $i]
  foreach layer {M5 M6} {
    lappend keepouts [list $layer [$west xMax] [expr {[$east yMin] + $dbu}] [$east xMin] [$east yMax]]
  }
}

# The pin channels beside the macros hold no rows, and their M5 tracks carry
# the wires down to the macro pins, so they get no M5 straps either. A side
# that another macro abuts is no channel.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_boxes [$inst getBBox]
  }
}
set channel [expr {round($pin_channel * $dbu)}]
set halo    [expr {round($macro_halo * $dbu)}]
foreach box $macro_boxes {
  set sides [list [expr {[$box xMin] - $channel}] [$box xMin] [$box xMax] [expr {[$box xMax] + $channel}]]
  foreach {x0 x1} $sides {
    set abutted 0
    foreach other $macro_boxes {
      if {$x0 < [$other xMax] && $x1 > [$other xMin]} {
        set abutted 1
      }
    }
    if {!$abutted} {
      lappend keepouts [list M5 $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
    }
  }
}

# Every wire that crosses the west end of the strip runs on M2 and M4 in the
# rows over the macros, and the stacked vias of M5 straps at 4.32 um took
# enough of those tracks to stop the global route. Over the macros and their
# channels these rows keep two straps in every 10.8 um, one of each net.
set west_x0 [[lindex $macro_boxes 0] xMin]
set west_x1 [[lindex $macro_boxes 0] xMax]
set west_y0 [[lindex $macro_boxes 0] yMax]
foreach box $macro_boxes {
  set west_x0 [expr {min($west_x0, [$box xMin] - $channel)}]
  set west_x1 [expr {max($west_x1, [$box xMax] + $channel)}]
  set west_y0 [expr {max($west_y0, [$box yMax] + $halo)}]
}
set west_y1 [[lindex $lane_boxes 0] yMin]
set grid_x0 [[$block getCoreArea] xMin]
set strap_step [expr {round($m5_strap_pitch * $dbu / 2)}]
set strap_x0 [expr {$grid_x0 + round($m5_strap_pitch * $dbu / 4)}]
set group_straps [expr {round($m5_sparse_pitch / ($m5_strap_pitch / 2))}]
for {set index 0} {$strap_x0 + $index * $strap_step < $west_x1} {incr index $group_straps} {
  set x0 [expr {$strap_x0 + ($index + 2) * $strap_step - $strap_step / 2}]
  set x1 [expr {$strap_x0 + ($index + $group_straps - 1) * $strap_step + $strap_step / 2}]
  if {$x1 > $west_x0 && $x0 < $west_x1} {
    lappend keepouts [list M5 [expr {max($x0, $west_x0)}] $west_y0 [expr {min($x1, $west_x1)}] $west_y1]
  }
}

set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
