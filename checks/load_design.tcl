# ============================================================================
# load_design.tcl : one level or the flat unit at one corner
# ============================================================================

set_thread_count $::env(CHECK_THREADS)
set platform $::env(CHECK_PLATFORM)
set level    $::env(CHECK_LEVEL)
set corner   $::env(CHECK_CORNER)

# Each level's folder holds netlist.v and one SPEF for each corner.
if {$level ni {lane vxu}} {
  error "load: unknown level $level"
}
set data_dirs [list $::env(CHECK_LANE_DATA)]
if {$level eq "vxu"} {
  lappend data_dirs $::env(CHECK_TOP_DATA)
}
foreach dir $data_dirs {
  foreach file [list $dir/netlist.v $dir/$corner.spef] {
    if {![file exists $file]} {
      error "load: $file is missing"
    }
  }
}
set lane_data $::env(CHECK_LANE_DATA)

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

# Repair may have used any threshold voltage, so all three are read. The
# first library read sets the time unit (ps) of the constraints.
set corner_code [dict get {slow SS typ TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The lane is read as a netlist in the top, so the top is timed flat, and
# each copy takes the lane's parasitics under its own instance path.
read_verilog $lane_data/netlist.v
if {$level eq "lane"} {
  link_design vxu_lane
  read_spef $lane_data/$corner.spef
  set lanes {}
} else {
  read_verilog $::env(CHECK_TOP_DATA)/netlist.v
  link_design vxu
  read_spef $::env(CHECK_TOP_DATA)/$corner.spef
  set lanes {}
  foreach cell [get_cells u_lane*] {
    lappend lanes [get_full_name $cell]
  }
  if {[llength $lanes] != 4} {
    error "load: [llength $lanes] lane instances in the top, not 4"
  }
  foreach lane $lanes {
    read_spef -path $lane $lane_data/$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock tree stands, so clocks are propagated and port delays count from
# the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
