# ============================================================================
# vts.tcl : threshold voltages whose timing libraries a session reads
# ============================================================================

# The flow's own thresholds, set by the grade, and any other that a cell of
# the saved stage has taken: the top's ECO may give a few clock buffers of
# its own tree SLVT (flow/common/eco.tcl, own sinks' centring), and a
# session may ask for one more in timing_extra_vts. Fillers, decaps and
# taps have no timing arcs and are not counted.
proc timing_vts {} {
  set vts $::env(FLOW_VTS)
  if {[info exists ::timing_extra_vts]} {
    foreach vt $::timing_extra_vts {
      if {[lsearch -exact $vts $vt] < 0} {
        lappend vts $vt
      }
    }
  }
  set chip [[ord::get_db] getChip]
  if {$chip eq "NULL"} {
    return $vts
  }
  set block [$chip getBlock]
  set suffixes {LVT _L RVT _R SLVT _SL}
  set missing {}
  dict for {vt suffix} $suffixes {
    if {[lsearch -exact $vts $vt] < 0} {
      dict set missing $suffix $vt
    }
  }
  if {[dict size $missing] == 0} {
    return $vts
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]
        || ![regexp {(_[A-Z]+)$} $master -> suffix]
        || ![dict exists $missing $suffix]} {
      continue
    }
    lappend vts [dict get $missing $suffix]
    dict unset missing $suffix
    if {[dict size $missing] == 0} {
      break
    }
  }
  return $vts
}
