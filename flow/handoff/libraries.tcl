# ============================================================================
# libraries.tcl : kit Liberty and level netlists for the read-backs
# ============================================================================

set handoff $::env(HANDOFF_DIR)
set platform $::env(HANDOFF_PLATFORM)

# ----------------------------------------------------------------------------
# Kit and macros at SS
# ----------------------------------------------------------------------------

# Repair may have used any threshold voltage, so all three are read. The
# first library read sets the time unit (ps) of the constraints.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlist of one level
# ----------------------------------------------------------------------------

# The top links with each lane as the cell of the lane's slow view.
proc link_level {top} {
  if {$top eq "vxu"} {
    read_liberty $::handoff/lib/vxu_lane_slow.lib
  }
  read_verilog $::handoff/netlist/$top.v
  link_design $top
}
