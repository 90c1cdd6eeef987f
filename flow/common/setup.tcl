# ============================================================================
# setup.tcl : libraries, design, constraints and wire models at SS
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_PLATFORM)

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------

if {[info exists stage_db]} {
  read_db $stage_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $::env(FLOW_BLOCK_LEFS) {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

# One corner a session, SS unless a view of another corner is written. The
# cell libraries go first because the first one read sets the time unit (ps)
# that the constraints are written in.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corner_code [dict get {slow SS typ TT fast FF} $corner]
source $::env(FLOW_DIR)/common/vts.tcl
foreach vt [timing_vts] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(FLOW_BLOCK_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {![info exists stage_db]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

# Cells barred from repair
# Fractional drive strengths crowd the pins, scan flops and clock gates are
# placed only by the scan swap and the RTL, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the constraints must match something. The queries are
# wrapped while the file is read, and each empty result is recorded and fails
# the stage afterwards. Only a routing trial, which is not timed, reads none.
if {![info exists untimed]} {
  set sdc_misses {}
  set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $sdc_queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }

  read_sdc $::env(FLOW_SDC)

  foreach query $sdc_queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {[llength $sdc_misses] > 0} {
    foreach miss $sdc_misses {
      puts "FLOW-CHECK constraint matches nothing: $miss"
    }
    error "[llength $sdc_misses] constraint queries match nothing"
  }
}

# ----------------------------------------------------------------------------
# Wire models and routing layers
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform's clock wire value is an average over thin layers. The tree is
# routed on M5 and above, so it is estimated with M5's resistance.
set_wire_rc -clock -layer M5

# A new design gets its tracks, and then its layers, at the floorplan.
if {[info exists stage_db]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
