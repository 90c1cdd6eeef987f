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
# strip's M6 straps. The strip's M5 straps lie too far apart to cross every
# 8.36 um macro with both nets, so the macro grid adds M5 straps of its own
# at the lane's pitch, joined to the stripes below and the M6 straps above.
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
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
