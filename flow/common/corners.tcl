# ============================================================================
# corners.tcl : saved stage with its timing corners loaded
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_PLATFORM)

read_db $stage_db

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

# Corners must be named before the first library is read. The slow corner
# comes first, so its cell libraries set the time unit (ps).
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners

foreach corner $corners {
  set corner_code [dict get {slow SS typ TT fast FF} $corner]
  foreach vt $::env(FLOW_VTS) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_2*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach lib $::env(FLOW_BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Wire models and routing layers
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted wires of a routed stage, the same file at every corner
if {[info exists spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Once the tree stands, the port budgets count from the mean arrival at the
# registers, so the constraints are read with the tree marked as built.
set ::clock_tree_built [expr {[info exists clock_tree_built] && $clock_tree_built}]
read_sdc $::env(FLOW_SDC)

# Data slew
# Where the settings give a slew limit for data, the repairs hold every net
# of the level to it, below the libraries' own limits.
if {[info exists data_slew_max]} {
  set_max_transition $data_slew_max [current_design]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold repair to a margin. Where the settings name delay cells, the repair
# may also take those, which the cell bar above keeps from every other
# repair.
proc hold_repair {margin} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}
