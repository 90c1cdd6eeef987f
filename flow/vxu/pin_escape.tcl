# ============================================================================
# pin_escape.tcl : M4 stubs out of turned macro pins
# ============================================================================

# A pin is escaped when its way out of the macro crosses the preferred
# direction of the escape layer, which is the case for every pin of a turned
# macro. The stubs are ordinary routed wire of the pin's net, so the router
# loads them and joins the net to the V4 at their far end. A stub wider than
# the layer's wire is drawn as a patch over the path, from the pin's inner
# edge to the end of the landing.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set escape_metal [$tech findLayer $escape_layer]
set escape_cut   [$tech findVia $escape_via]
set upper_metal  [$escape_cut getTopLayer]
set stub_width   [$escape_metal getWidth]
set patch_half   [expr {round($escape_width * $dbu) / 2}]
set end_to_end   [expr {round($escape_end_to_end * $dbu)}]
set horizontal   [expr {[$escape_metal getDirection] eq "HORIZONTAL"}]

# Via landing on the escape layer, half its length and half its width
foreach box [$escape_cut getBoxes] {
  if {[$box getTechLayer] eq $escape_metal} {
    set landing_x [expr {([$box xMax] - [$box xMin]) / 2}]
    set landing_y [expr {([$box yMax] - [$box yMin]) / 2}]
  }
}

set escape_tracks [[$block findTrackGrid $escape_metal] getGridY]
set upper_tracks  [[$block findTrackGrid $upper_metal] getGridX]
if {!$horizontal} {
  set escape_tracks [[$block findTrackGrid $escape_metal] getGridX]
  set upper_tracks  [[$block findTrackGrid $upper_metal] getGridY]
}

# ----------------------------------------------------------------------------
# Stubs
# ----------------------------------------------------------------------------

# Each stub is kept as net, pin, the pin centre along and across the escape
# layer's tracks, the candidate tracks for its far end and the outward sign.
set stubs {}
set escaped_macros 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]

  # Supply shapes on the escape layer bound where a landing may go
  set supply_boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $escape_metal} {
          lappend supply_boxes [$iterm getBBox]
          break
        }
      }
    }
  }

  set macro_stubs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pin [$iterm getBBox]

    # Outward direction: +1 or -1 across the escape layer's tracks
    if {$horizontal} {
      if {[$pin yMax] == [$outline yMax]} {
        set side 1
      } elseif {[$pin yMin] == [$outline yMin]} {
        set side -1
      } else {
        continue
      }
      set along  [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set across [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set pin_width [expr {[$pin xMax] - [$pin xMin]}]
    } else {
      if {[$pin xMax] == [$outline xMax]} {
        set side 1
      } elseif {[$pin xMin] == [$outline xMin]} {
        set side -1
      } else {
        continue
      }
      set along  [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set across [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_width [expr {[$pin yMax] - [$pin yMin]}]
    }
    if {$pin_width != $stub_width} {
      error "pin escape: [$inst getName]/[[$iterm getMTerm] getName] is $pin_width wide, the stub $stub_width"
    }
    if {[lsearch -exact -integer $upper_tracks $along] < 0} {
      error "pin escape: [$inst getName]/[[$iterm getMTerm] getName] is off the [$upper_metal getName] tracks"
    }

    # The stripe end nearest the pin edge, across the escape layer
    set stripe_end {}
    set stripe_width 0
    foreach box $supply_boxes {
      if {$horizontal} {
        set end   [expr {$side > 0 ? [$box yMax] : [$box yMin]}]
      } else {
        set end   [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
      }
      if {$stripe_end eq "" || $side * $end > $side * $stripe_end} {
        set stripe_end $end
      }
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $escape_metal} {
              set stripe_width [expr {max($stripe_width, min([$box getDX], [$box getDY]))}]
            }
          }
        }
      }
    }
    set clearance [$escape_metal getSpacing $stripe_width 0]
    set landing_half [expr {$horizontal ? $landing_y : $landing_x}]

    # First track, beyond the macro edge, whose landing clears the stripe ends
    set edge [expr {$side > 0 ? ($horizontal ? [$outline yMax] : [$outline xMax]) \
                              : ($horizontal ? [$outline yMin] : [$outline xMin])}]
    set candidates {}
    foreach track [lsort -integer [expr {$side > 0 ? "-increasing" : "-decreasing"}] $escape_tracks] {
      set near_side [expr {$track - $side * $landing_half}]
      if {$side * ($near_side - $stripe_end) > $clearance && $side * ($track - $edge) > 0} {
        lappend candidates $track
      }
    }
    lappend stubs [list $net $iterm $along $across [lrange $candidates 0 3] $side]
    incr macro_stubs
  }
  if {$macro_stubs > 0} {
    incr escaped_macros
    puts [format "pin escape: %-40s %-6s %3d pins, stripe ends at %.3f um, clearance %.3f um" \
      [$inst getName] [$inst getOrient] $macro_stubs [expr {$stripe_end / double($dbu)}] \
      [expr {$clearance / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Stagger
# ----------------------------------------------------------------------------

# Along the pin row, a landing that comes closer than the end-to-end
# spacing to the last one on the same track moves out one track.
set landing_length [expr {2 * ($horizontal ? $landing_x : $landing_y)}]
set placed_stubs {}
set last_on_track {}
set staggered 0
foreach stub [lsort -integer -index 2 $stubs] {
  lassign $stub net iterm along across candidates side
  set chosen {}
  foreach track $candidates {
    if {![dict exists $last_on_track $track]
        || $along - [dict get $last_on_track $track] >= $landing_length + $end_to_end} {
      set chosen $track
      break
    }
  }
  if {$chosen eq ""} {
    error "pin escape: no track free for [[$iterm getMTerm] getName]"
  }
  if {$chosen ne [lindex $candidates 0]} {
    incr staggered
  }
  dict set last_on_track $chosen $along
  lappend placed_stubs [list $net $iterm $along $across $chosen $side]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set by_net {}
foreach stub $placed_stubs {
  dict lappend by_net [lindex $stub 0] $stub
}

set encoder [odb::new_dbWireEncoder]
set stub_length 0
set escaped_nets {}
dict for {net net_stubs} $by_net {
  if {[$net getWire] ne "NULL"} {
    error "pin escape: net [$net getName] already has wire"
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach stub $net_stubs {
    lassign $stub net iterm along across far side
    $encoder newPath $escape_metal ROUTED
    set reach [expr {$far - $across + $side * $landing_half}]
    set back  [expr {-$side * $stub_width / 2}]
    if {$horizontal} {
      $encoder addPoint $along $across
      $encoder addITerm $iterm
      if {$patch_half > $stub_width / 2} {
        $encoder addRect -$patch_half [expr {min($back, $reach)}] $patch_half [expr {max($back, $reach)}]
      }
      $encoder addPoint $along $far
    } else {
      $encoder addPoint $across $along
      $encoder addITerm $iterm
      if {$patch_half > $stub_width / 2} {
        $encoder addRect [expr {min($back, $reach)}] -$patch_half [expr {max($back, $reach)}] $patch_half
      }
      $encoder addPoint $far $along
    }
    $encoder addTechVia $escape_cut
    incr stub_length [expr {abs($far - $across)}]
    dict incr escaped_nets [$net getName] [expr {abs($far - $across)}]
  }
  $encoder end
}

puts [format "pin escape: %d stubs on %d nets of %d macros, %d staggered, %.3f um of %s" \
  [llength $placed_stubs] [dict size $by_net] $escaped_macros $staggered \
  [expr {$stub_length / double($dbu)}] $escape_layer]
