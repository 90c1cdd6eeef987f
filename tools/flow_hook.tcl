# ============================================================================
# flow_hook.tcl : laypnr settings that the layout scripts leave out
# ============================================================================

# Clock tree
if {$hook_stage eq "cts"} {
  # laypnr's tree builder spends up to a tenth of the period on skew that
  # helps setup, unless -max_skew bounds it. The lane's limit is 80 ps, so
  # the bound comes from each level's settings.
  set clock_tree_options [list -max_skew $clock_max_skew]

  # laypnr builds the latency set on a sink's clock pin as skew only with
  # -latency_as_skew, and otherwise times the pin as ideal.
  if {[info exists partition_clock_pins] && [llength $partition_clock_pins] > 0} {
    lappend clock_tree_options -latency_as_skew
  }
}

# Repair on global routes
if {$hook_stage eq "groute"} {
  # By default laypnr's repair also buffers nets into and over hardened
  # blocks against crosstalk, which the sign-off timing does not model. At
  # the top it once added 3,639 buffers in one pass and overflowed the strip
  # (GRT-0232). set_signoff_aim -placed times by the tables alone, with no
  # coupling, as sign-off does.
  set_signoff_aim -placed
}

# Electrical repair
if {$hook_stage in {place repair groute}} {
  # laypnr's repair_design leaves the nets of ports under set_case_analysis
  # with all their loads unless -case_ports is given. The scan enable is
  # such a port in the functional mode, and without it a branch into lane 2
  # reached 309 ps of slew against the lane pin's 297 ps.
  set repair_design_options [list -case_ports]
}
