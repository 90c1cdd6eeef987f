# ============================================================================
# clock_sinks.tcl : clock sinks, arrivals and partition tree latency
# ============================================================================

# Arrivals are read from the timer's report of each pin, early and late, and
# counted from the clock port, so the source latency of the constraints is
# left out. Sinks are the rising-edge registers of every clock, the AXI
# clock's behind its gate too, and every clock pin of a macro or partition.
proc pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] register
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set kind [expr {[lsearch -exact $::partition_masters [[$inst getMaster] getName]] >= 0 ? "partition" : "macro"}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict set sinks [get_full_name $pin] $kind
      }
    }
  }
  return $sinks
}

# Tree latency inside a partition at one corner, from its timing view. The
# view gives it as a table over the slew at the partition's clock pin.
proc partition_latency {corner slew} {
  set latency {}
  foreach lib $::env(FLOW_BLOCK_LIBS) {
    set handle [open [string map [list _slow.lib _$corner.lib] $lib]]
    set text [read $handle]
    close $handle
    foreach side {min max} {
      if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \[\{\]\\s*values\\(\"(\[^\"\]+)\"\\)" \
              $text -> template values]
          || ![regexp "lu_table_template\\($template\\) \[\{\]\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" \
              $text -> index]} {
        error "no ${side}_clock_tree_path table in the view of corner $corner"
      }
      set slews  [split $index ,]
      set values [split $values ,]
      set value  [lindex $values end]
      for {set i 1} {$i < [llength $slews]} {incr i} {
        set low  [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        if {$slew <= $high} {
          set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
          set first [lindex $values [expr {$i - 1}]]
          set value [expr {$first + $share * ([lindex $values $i] - $first)}]
          break
        }
      }
      lappend latency $value
    }
  }
  return $latency
}
