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

source $::env(FLOW_DIR)/common/vts.tcl
set vts [timing_vts]
foreach corner $corners {
  set corner_code [dict get {slow SS typ TT fast FF} $corner]
  foreach vt $vts {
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

# Delay twins for the hold paths from input ports. On every path from the
# named ports whose hold slack at FF lies under the margin, the buffers are
# taken from the port side, and the first that has a delay cell of its width
# or narrower (the kit's HBnxp67 of the same threshold voltage) becomes that
# cell: no cell is added, and the row keeps its room. A swap is kept only
# if the setup slack through the cell stays at or above the setup margin.
# Returns the lines for the stage report.
proc input_hold_swap {ports margin setup_margin} {
  set twins {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67 BUFx4f HB4xp67 BUFx5 HB4xp67}
  set paths [find_timing_paths -path_delay min -from [get_ports $ports] \
               -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set before [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set swaps 0
  set refused 0
  set none 0
  set done {}
  foreach path $paths {
    set swapped 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst   [get_cells -of_objects $pin]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $done $name]} {
        set swapped 1
        break
      }
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R)$} $master -> base flavour]
          || ![dict exists $twins $base]} {
        continue
      }
      set twin [dict get $twins $base]_ASAP7_75t_$flavour
      replace_cell $name $twin
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_margin} {
        replace_cell $name $master
        incr refused
        continue
      }
      dict set done $name $twin
      incr swaps
      set swapped 1
      break
    }
    if {!$swapped} {
      incr none
    }
  }
  set paths [find_timing_paths -path_delay min -from [get_ports $ports] \
               -group_path_count 1 -endpoint_path_count 1]
  set after [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set lines {}
  lappend lines [format "%-30s %7s ps" "input hold WNS, before swaps" $before]
  lappend lines [format "%-30s %7d" "input buffers to delay cells" $swaps]
  lappend lines [format "%-30s %7d" "swaps taken back for setup" $refused]
  lappend lines [format "%-30s %7d" "input paths with no buffer" $none]
  lappend lines [format "%-30s %7s ps" "input hold WNS, after swaps" $after]
  return $lines
}
