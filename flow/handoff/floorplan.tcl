# ============================================================================
# floorplan.tcl : top floorplan on the hand-off lane abstract
# ============================================================================

# The top's own floorplan stage, with the lane's abstract and slow view from
# the hand-off folder
if {[catch {source $::env(FLOW_DIR)/vxu/floorplan.tcl} error]} {
  puts "handoff floorplan FAIL: the top's floorplan stage stopped ([lindex [split $error \n] 0])"
  exit 1
}

# ----------------------------------------------------------------------------
# Lane instances
# ----------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster vxu_lane]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vxu_lane" && [$inst isPlaced]} {
    lappend placed [$inst getName]
  }
}
set size [format "%.3f x %.3f um" [um [$lane_master getWidth]] [um [$lane_master getHeight]]]

if {[llength $placed] != 4} {
  puts "handoff floorplan FAIL: [llength $placed] vxu_lane instances placed, not 4"
  exit 1
}
puts "handoff floorplan PASS: 4 vxu_lane instances ([join [lsort $placed] {, }]) of $size placed from\
  lef/vxu_lane.lef and lib/vxu_lane_slow.lib"
