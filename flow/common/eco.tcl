# ============================================================================
# eco.tcl : threshold swaps on the routed database
# ============================================================================

set stage_start [clock seconds]
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/backend.tcl
set stage_db $::env(FLOW_OUT)/routed.odb
set spef $::env(FLOW_OUT)/routed.spef
set clock_tree_built 1
set corners {slow fast}
# The own sinks' centring below may take a faster threshold than the flow's.
if {[info exists own_centring_flavour]} {
  set timing_extra_vts [dict get {L LVT R RVT SL SLVT} $own_centring_flavour]
}
source $::env(FLOW_DIR)/common/corners.tcl

source $::env(FLOW_DIR)/common/clock_sinks.tcl

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set eco_lines {}

# ----------------------------------------------------------------------------
# Partition clock centring
# ----------------------------------------------------------------------------

# The tree is built on estimated wires, and the extracted wires move the
# partitions' mean arrival against the level's own sinks by up to 10 ps
# either way. Each partition clock pin has a leaf buffer of its own, so the
# threshold flavour of that buffer sets the partition's arrival without a
# change to any wire. Every combination of flavours is timed at SS, and of
# those that keep the partition pins within their spread limit, the one
# that centres the level's own sinks best on the partitions' mean is kept.
set block [ord::get_db_block]
set leaves {}
if {[info exists partition_centring_flavours]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set driver {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_cells -of_objects $other]
      }
    }
    if {$driver eq "" || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] != 2} {
      error "eco: the clock pin of [$inst getName] has no leaf buffer of its own"
    }
    lappend leaves [list [$inst getName] [get_full_name $driver] [get_property $driver ref_name]]
  }
}

# Midpoints of early and late arrival, counted from the clock port
proc mid_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Latest arrival at a pin, counted from the clock port
proc late_arrival {pin} {
  expr {[get_property $pin arrival_max_rise] - [get_property [get_ports clk] arrival_max_rise]}
}

# Each partition clock pin's trunk must stay within the source latency that
# the partition's own constraints assume for it, one set for all its places.
if {[info exists partition_constraints]} {
  set handle [open $partition_constraints]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_clock_latency -source ([\d.]+) \[get_clocks clk\]$} $text -> trunk_max]} {
    error "eco: no source latency of clk in $partition_constraints"
  }
  if {[info exists partition_trunk_margin]} {
    set trunk_max [expr {$trunk_max - $partition_trunk_margin}]
  }
}

# Own sinks and the partitions' mean, as the stage summaries count them
proc centring {leaves own_sinks} {
  set slew [get_property [get_pins [lindex $leaves 0 0]/clk] slew_max]
  lassign [partition_latency slow $slew] inner_min inner_max
  set inner  [expr {($inner_min + $inner_max) / 2.0}]
  set source [mid_arrival [get_ports clk]]
  set means {}
  foreach leaf $leaves {
    lappend means [expr {[mid_arrival [get_pins [lindex $leaf 0]/clk]] + $inner - $source}]
  }
  set mean   [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set times  [lmap pin $own_sinks {expr {[mid_arrival $pin] - $source - $mean}}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread
}

if {[llength $leaves] > 0} {
  set own_sinks {}
  dict for {name kind} [clock_sinks] {
    if {$kind ne "partition"} {
      lappend own_sinks [get_pins $name]
    }
  }
  lassign [centring $leaves $own_sinks] low high spread
  lappend eco_lines [format "%-30s %+7.1f to %+7.1f ps" "own sinks from mean, before" $low $high]
  lappend eco_lines [format "%-30s %7.1f ps" "partition pin spread, before" $spread]

  # Flavour of each leaf buffer in every combination
  set names [lmap leaf $leaves {lindex $leaf 2}]
  set combinations {{}}
  foreach name $names {
    set grown {}
    foreach combination $combinations {
      foreach flavour $partition_centring_flavours {
        lappend grown [concat $combination [list [regsub {_[A-Z]+$} $name _$flavour]]]
      }
    }
    set combinations $grown
  }

  set best {}
  set best_extent 1e9
  foreach combination $combinations {
    foreach leaf $leaves master $combination {
      replace_cell [lindex $leaf 1] $master
    }
    lassign [centring $leaves $own_sinks] low high spread
    set extent [expr {max(abs($low), abs($high))}]
    set trunk [tcl::mathfunc::max {*}[lmap leaf $leaves {late_arrival [get_pins [lindex $leaf 0]/clk]}]]
    if {$spread <= $partition_pin_spread_max && $trunk <= $trunk_max
        && $extent < $best_extent - 0.05} {
      set best_extent $extent
      set best [list $combination $low $high $spread $trunk]
    }
  }
  if {$best eq ""} {
    error "eco: no combination keeps the partition pins within $partition_pin_spread_max ps\
           and their trunks within $trunk_max ps"
  }
  lassign $best combination low high spread trunk
  foreach leaf $leaves master $combination {
    replace_cell [lindex $leaf 1] $master
    lappend eco_lines [format "%-30s %s" "leaf of [lindex $leaf 0]" "[lindex $leaf 2] to $master"]
  }
  lappend eco_lines [format "%-30s %+7.1f to %+7.1f ps" "own sinks from mean, after" $low $high]
  lappend eco_lines [format "%-30s %7.1f ps" "partition pin spread, after" $spread]
  lappend eco_lines [format "%-30s %7.1f ps (at most %.1f)" "latest partition trunk, after" $trunk $trunk_max]
}

# ----------------------------------------------------------------------------
# Own sinks' clock centring
# ----------------------------------------------------------------------------

# The partition pins can come no later than their trunk limit allows, so
# where the level's own sinks still lie late of the partitions' mean, the
# own tree is made earlier instead. The candidates are the clock buffers
# that feed own sinks alone and hang directly below a buffer that carries a
# partition pin's trunk: each heads one branch of the own tree, and a faster
# threshold flavour moves the whole branch earlier without a change to any
# wire. Every combination of their flavours is timed; of those that keep
# setup at SS to the setup margin of the swaps below, hold at FF to the
# level's floor and every trunk within its limit, the one that centres the
# own sinks best on the partitions' mean is kept. The step acts only where
# the estimate leaves less than the allowance of the spread limit, since the
# sign-off extraction reads the spread wider than this stage's estimate.
if {[llength $leaves] > 0 && [info exists own_centring_flavour]} {
  lassign [centring $leaves $own_sinks] low high spread
  set extent [expr {max(abs($low), abs($high))}]
  set trigger [expr {$own_sink_spread_max - $own_centring_allowance}]
  lappend eco_lines [format "%-30s %+7.1f to %+7.1f ps (acts over %.1f)" \
    "own sinks from mean, tree" $low $high $trigger]
  if {$extent > $trigger} {
    # Clock buffers and inverters below a net, with their output nets
    proc clock_children {net} {
      set children {}
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
          continue
        }
        set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$out ne ""} {
          lappend children [list $cell $out]
        }
      }
      return $children
    }
    # Whether a net's subtree reaches a partition clock pin
    proc reaches_partition {net} {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
            && [get_property [get_cells -of_objects $pin] ref_name] eq $::partition_master} {
          return 1
        }
      }
      foreach child [clock_children $net] {
        if {[reaches_partition [lindex $child 1]]} {
          return 1
        }
      }
      return 0
    }
    # Branch heads, found from the clock port down the trunks
    set heads {}
    set trunk_nets [list [get_nets -of_objects [get_ports clk]]]
    while {[llength $trunk_nets] > 0} {
      set next {}
      foreach net $trunk_nets {
        foreach child [clock_children $net] {
          lassign $child cell out
          if {[reaches_partition $out]} {
            lappend next $out
          } else {
            lappend heads $cell
          }
        }
      }
      set trunk_nets $next
    }
    set heads [lmap cell $heads {list [get_full_name $cell] [get_property $cell ref_name]}]
    lappend eco_lines [format "%-30s %7d" "own branch heads" [llength $heads]]

    # Every combination of each head's flavour, its own or the faster one
    set combinations {{}}
    foreach head $heads {
      set fast [regsub {_[A-Z]+$} [lindex $head 1] _$own_centring_flavour]
      set grown {}
      foreach combination $combinations {
        lappend grown [concat $combination [list [lindex $head 1]]]
        lappend grown [concat $combination [list $fast]]
      }
      set combinations $grown
    }
    set_propagated_clock [all_clocks]
    set best [list [lmap head $heads {lindex $head 1}] $low $high $extent]
    foreach combination $combinations {
      foreach head $heads master $combination {
        replace_cell [lindex $head 0] $master
      }
      lassign [centring $leaves $own_sinks] low high spread
      set extent [expr {max(abs($low), abs($high))}]
      set trunk [tcl::mathfunc::max {*}[lmap leaf $leaves {late_arrival [get_pins [lindex $leaf 0]/clk]}]]
      set setup [sta::worst_slack -max]
      set hold  [sta::worst_slack -min]
      if {$extent < [lindex $best 3] - 0.05 && $spread <= $partition_pin_spread_max
          && $trunk <= $trunk_max && $setup >= $eco_setup_margin && $hold >= $own_centring_hold_min} {
        set best [list $combination $low $high $extent]
      }
    }
    lassign $best combination low high
    foreach head $heads master $combination {
      replace_cell [lindex $head 0] $master
      if {$master ne [lindex $head 1]} {
        lappend eco_lines [format "%-30s %s to %s" "head [lindex $head 0]" [lindex $head 1] $master]
      }
    }
    lappend eco_lines [format "%-30s %+7.1f to %+7.1f ps" "own sinks from mean, after tree" $low $high]
  }
}

# ----------------------------------------------------------------------------
# Setup on the routed wires
# ----------------------------------------------------------------------------

# Global route prices the level's leaf clock wires longer than routing
# builds them, so its hold repair pads a few paths whose routed clocks do not
# need it, and their routed setup slack can fall under the margin. On every
# path that ends under the margin, worst first, each data cell of the higher
# threshold is swapped for its lower-threshold twin, which changes no wire.
# A swap is kept only if the hold slack through the cell stays at or above
# the hold margin at every corner. Registers, clock gates and macros are left
# as they are.
if {[info exists eco_setup_margin]} {
  set_propagated_clock [all_clocks]
  set setup_before [sta::worst_slack -max]
  lappend eco_lines [format "%-30s %7.1f ps" "setup WNS, before swaps" $setup_before]
  set swaps 0
  set refused 0
  set tried {}
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $eco_setup_margin -sort_by_slack]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
          continue
        }
        set inst   [get_cells -of_objects $pin]
        set name   [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
          continue
        }
        dict set tried $name 1
        set twin ${base}_ASAP7_75t_L
        if {[get_lib_cells -quiet */$twin] eq ""} {
          continue
        }
        replace_cell $name $twin
        set hold 1e9
        foreach edge {rise fall} {
          set slack [get_property $pin slack_min_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e9} {
            set hold [expr {min($hold, $slack)}]
          }
        }
        if {$hold < $hold_margin_tree} {
          replace_cell $name $master
          incr refused
          continue
        }
        incr swaps
        incr changed
        lappend eco_lines [format "%-30s %s to %s (hold %.1f ps)" "swap $name" $master $twin $hold]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set setup_after [sta::worst_slack -max]
  lappend eco_lines [format "%-30s %7d" "cells swapped to LVT" $swaps]
  lappend eco_lines [format "%-30s %7d" "swaps taken back for hold" $refused]
  lappend eco_lines [format "%-30s %7.1f ps" "setup WNS, after swaps" $setup_after]
}

# ----------------------------------------------------------------------------
# Hold on the routed wires
# ----------------------------------------------------------------------------

# The extracted wires read a few short paths, mostly from input ports, some
# picoseconds under the hold margin that the repair on global routes left.
# On every path that ends under the margin, worst first, each data cell of
# the lower threshold is swapped for its higher-threshold twin, which is
# slower and changes no wire. A swap is kept only if the setup slack through
# the cell stays at or above the setup margin of the swaps above, or of the
# repair where there are none. Registers, clock gates and macros are left as
# they are.
if {[info exists eco_hold_swaps] && $eco_hold_swaps} {
  set_propagated_clock [all_clocks]
  set setup_guard [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin_tree}]
  set hold_before [sta::worst_slack -min]
  lappend eco_lines [format "%-30s %7.1f ps" "hold WNS, before swaps" $hold_before]
  set swaps 0
  set refused 0
  set tried {}
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $hold_margin_tree -sort_by_slack]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
          continue
        }
        set inst   [get_cells -of_objects $pin]
        set name   [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
          continue
        }
        dict set tried $name 1
        set twin ${base}_ASAP7_75t_R
        if {[get_lib_cells -quiet */$twin] eq ""} {
          continue
        }
        replace_cell $name $twin
        set setup 1e9
        foreach edge {rise fall} {
          set slack [get_property $pin slack_max_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e9} {
            set setup [expr {min($setup, $slack)}]
          }
        }
        if {$setup < $setup_guard} {
          replace_cell $name $master
          incr refused
          continue
        }
        incr swaps
        incr changed
        lappend eco_lines [format "%-30s %s to %s (setup %.1f ps)" "swap $name" $master $twin $setup]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set hold_after [sta::worst_slack -min]
  lappend eco_lines [format "%-30s %7d" "cells swapped to RVT" $swaps]
  lappend eco_lines [format "%-30s %7d" "swaps taken back for setup" $refused]
  lappend eco_lines [format "%-30s %7.1f ps" "hold WNS, after swaps" $hold_after]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set handle [open $reports/eco.changes w]
puts $handle [join $eco_lines \n]
close $handle
puts [join $eco_lines \n]

set stage eco
set stage_lines $eco_lines
source $::env(FLOW_DIR)/common/stage_report.tcl

write_db  $::env(FLOW_OUT)/eco.odb
write_def $::env(FLOW_OUT)/eco.def
