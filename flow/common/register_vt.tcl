# ============================================================================
# register_vt.tcl : registers with slack to the regular threshold voltage
# ============================================================================
#
# Sourced by the repair stage after the clock tree, with the level timed at
# SS and FF on the tree as built and the placement's wire estimate, once
# setup and hold have been repaired; the stage repairs both again after it. Synthesis maps every register to LVT,
# because the scan swap keeps each flop's threshold voltage. The flops are
# the largest part of each level's own power (record "Power breakdown"),
# and an RVT scan flop draws about 6% less on the workload than an LVT one.
# A flop whose setup slack, at its data pin and on every path it launches,
# is at least register_vt_slack takes its RVT twin, which has the same pins
# and function. The bound covers the longer clock-to-output and setup time
# of the RVT flop at both ends of a path, and setup repair then restores its
# margin where a path still falls below it.
# Where the settings ask for it, a flop on a path to or from a partition pin
# keeps LVT: those paths run in the windows of the partition's port budgets.
# Clock gates and scan-enable tree cells are left as they are.

# Flops that launch into or capture from a pin of a partition (master
# name), found through the logic between them
proc partition_path_flops {master} {
  set partitions [get_cells -quiet -filter "ref_name == $master"]
  set flops {}
  if {[llength $partitions] == 0} {
    return $flops
  }
  set outputs [get_pins -of_objects $partitions -filter "direction == output"]
  set inputs  [get_pins -of_objects $partitions -filter "direction == input"]
  foreach pin [concat [get_fanout -from $outputs -endpoints_only] \
                      [get_fanin -to $inputs -startpoints_only]] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    dict set flops [get_full_name $cell] 1
  }
  return $flops
}

proc register_vt_swap {slack_min} {
  set block [ord::get_db_block]
  set chosen {}
  set flops 0
  set kept {}
  if {[info exists ::register_vt_keep_partition_flops] && $::register_vt_keep_partition_flops} {
    set kept [partition_path_flops $::partition_master]
  }
  foreach inst [get_cells -filter "is_sequential == 1"] {
    if {[get_property $inst is_clock_gate] || [get_property $inst is_macro]} continue
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master]} continue
    incr flops
    set name [get_full_name $inst]
    if {[dict exists $kept $name]} continue
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
    set twin [get_lib_cells -quiet */[string range $master 0 end-1]R]
    if {[llength $twin] == 0} continue
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
      # The clock pin's own figure is its pulse width check, not a path.
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= $slack_min} {
      lappend chosen [list $inst [lindex $twin 0]]
    }
  }
  set before [worst_slack -max]
  foreach pair $chosen {
    replace_cell {*}$pair
  }
  set after [worst_slack -max]
  puts [format "register threshold swap: %d of %d LVT flops to RVT at %.1f ps of slack or more, %d kept for partition paths; WNS %.1f -> %.1f ps" \
          [llength $chosen] $flops $slack_min [dict size $kept] $before $after]
  return [llength $chosen]
}
