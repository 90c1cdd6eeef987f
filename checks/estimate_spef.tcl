# ============================================================================
# estimate_spef.tcl : placement parasitics of one level as SPEF
# ============================================================================

set_thread_count $::env(CHECK_THREADS)
set platform $::env(CHECK_PLATFORM)

foreach name {CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate: $name is not set"
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  error "estimate: $::env(CHECK_DEF) is missing"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(CHECK_BLOCK_LEFS) {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(CHECK_BLOCK_LIBS) {
  read_liberty $lib
}

read_def $::env(CHECK_DEF)

# ----------------------------------------------------------------------------
# Wire estimate
# ----------------------------------------------------------------------------

# Clock nets are estimated on M5, as the flow routes them.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)

if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
  error "estimate: no SPEF written to $::env(CHECK_SPEF)"
}
puts "estimate: [file size $::env(CHECK_SPEF)] bytes of SPEF from $::env(CHECK_DEF)"

# Netlist of the same layout, for stages that left none
if {[info exists ::env(CHECK_VERILOG)] && $::env(CHECK_VERILOG) ne ""} {
  write_verilog $::env(CHECK_VERILOG)
}
