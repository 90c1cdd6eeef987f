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
    if {$spread <= $partition_pin_spread_max && $extent < $best_extent - 0.05} {
      set best_extent $extent
      set best [list $combination $low $high $spread]
    }
  }
  if {$best eq ""} {
    error "eco: no combination keeps the partition pins within $partition_pin_spread_max ps"
  }
  lassign $best combination low high spread
  foreach leaf $leaves master $combination {
    replace_cell [lindex $leaf 1] $master
    lappend eco_lines [format "%-30s %s" "leaf of [lindex $leaf 0]" "[lindex $leaf 2] to $master"]
  }
  lappend eco_lines [format "%-30s %+7.1f to %+7.1f ps" "own sinks from mean, after" $low $high]
  lappend eco_lines [format "%-30s %7.1f ps" "partition pin spread, after" $spread]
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
