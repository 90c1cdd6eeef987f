# ============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ============================================================================

set level    $::env(FLOW_CHECK_LEVEL)
set platform $::env(FLOW_PLATFORM)
source $::env(FLOW_DIR)/$level/settings.tcl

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
read_def $::env(FLOW_CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set misses {}

# A DEF carries no core area, so the core is the die less the level's edges.
# The edges are whole sites and rows, from the level's settings.
set inset_x 0
set inset_y 0
if {[info exists edge_sites]} {
  set site [[lindex [$block getRows] 0] getSite]
  set inset_x [expr {$edge_sites * [$site getWidth]}]
  set inset_y [expr {$edge_rows * [$site getHeight]}]
}
set core [odb::Rect]
$core init [expr {[$die xMin] + $inset_x}] [expr {[$die yMin] + $inset_y}] \
  [expr {[$die xMax] - $inset_x}] [expr {[$die yMax] - $inset_y}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization is the specification's figure at RTL freeze. Repair at
# placement adds buffers, so a placed level may lie up to 6 points above it.
set targets {
  lane {utilization 54.0 top_layer M6 pin_layers {M3 M5}}
  vxu  {utilization 52.0 top_layer M7 channel_max 12.0 aspect 2.5}
}
set target           [dict get $targets $level]
set util_below       1.0
set util_above       6.0
set flush_tolerance  0.1
set aspect_tolerance 0.15

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc miss {text} {
  lappend ::misses $text
  puts "FLOW-CHECK miss: $text"
}

# Boxes as {x0 y0 x1 y1} in database units
proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlaps {first second} {
  lassign $first  ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area      0.0
set macro_area     0.0
set partition_area 0.0
set partitions     {}
set macros         {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
    set partition_area [expr {$partition_area + $area}]
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match *WELLTAP* [$master getType]]
            && ![string match *ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Channels between partitions count as theirs
set channel_total 0.0
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set west [[lindex $ordered [expr {$i - 1}]] getBBox]
  set east [[lindex $ordered $i] getBBox]
  set channel_total [expr {$channel_total + [um [expr {[$east xMin] - [$west xMax]}]] * [um [$east dy]]}]
}

set own_area    [expr {[um [$core dx]] * [um [$core dy]] - $partition_area - $channel_total}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_area}]
set util_target [dict get $target utilization]
puts [format "%-24s %8.1f %%  (target %.1f)" utilization $utilization $util_target]
if {$utilization < $util_target - $util_below || $utilization > $util_target + $util_above} {
  miss [format "utilization %.1f %% is outside %.1f to %.1f %%" $utilization \
    [expr {$util_target - $util_below}] [expr {$util_target + $util_above}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell may enter a macro's halo, a partition or a channel.
set keepouts {}
foreach inst $macros {
  set box  [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst $partitions {
  lappend keepouts [$inst getName] [box_of [$inst getBBox]]
}
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set west [[lindex $ordered [expr {$i - 1}]] getBBox]
  set east [[lindex $ordered $i] getBBox]
  lappend keepouts "channel $i" [list [$west xMax] [$east yMin] [$east xMin] [$east yMax]]
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach {name keepout} $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 10} {
        miss "cell [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells lie in keep-outs"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer    [dict get $target top_layer]
set top_level    [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set signal_top   [lindex [split $signal_layers -] end]
set clock_top    [lindex [split $clock_layers -] end]
foreach {kind layer} [list signal $signal_top clock $clock_top] {
  if {$layer ne $top_layer} {
    miss "$kind routing tops out at $layer, not $top_layer"
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      miss "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  set kind [$bterm getSigType]
  set boxes [pin_boxes $bterm]
  if {[llength $boxes] == 0} {
    miss "pin [$bterm getName] has no shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > $top_level && $kind ne "POWER" && $kind ne "GROUND"} {
      miss "pin [$bterm getName] is on $layer, above $top_layer"
    }
  }
  if {$kind eq "POWER" || $kind eq "GROUND"} {
    continue
  }
  incr signal_pins
  if {$level eq "lane"} {
    set box [lindex $boxes 0]
    if {[pin_edge $box] ne "south"} {
      miss "lane pin [$bterm getName] is on the [pin_edge $box] edge"
    }
    if {[lsearch -exact [dict get $target pin_layers] [[$box getTechLayer] getName]] < 0} {
      miss "lane pin [$bterm getName] is on [[$box getTechLayer] getName]"
    }
  }
}
puts [format "%-24s %8d" "signal pins" $signal_pins]

# Clock pin at the centre of the south edge
set clock_box [lindex [pin_boxes [$block findBTerm clk]] 0]
set clock_offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
if {[pin_edge $clock_box] ne "south" || abs($clock_offset) > 2.0} {
  miss [format "clock pin is %.2f um from the centre of the %s edge" $clock_offset [pin_edge $clock_box]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc near {first second} {
  expr {abs([um [expr {$first - $second}]]) <= $::flush_tolerance}
}

if {$level eq "lane"} {
  # Copies A and B stacked on the west edge in MY, copy C on the east edge in R0
  set copies {}
  foreach inst $macros {
    foreach copy {a b c} {
      if {[regexp -nocase "(^|\[/._\])(rf_?)?${copy}(\[/._\\\\\]|$)" [$inst getName]]} {
        dict set copies $copy $inst
      }
    }
  }
  if {[dict size $copies] != 3 || [llength $macros] != 3} {
    miss "expected register file copies a, b and c, found [llength $macros] macros"
  } else {
    set a [[dict get $copies a] getBBox]
    set b [[dict get $copies b] getBBox]
    set c [[dict get $copies c] getBBox]
    foreach {copy orient} {a MY b MY c R0} {
      set actual [[dict get $copies $copy] getOrient]
      if {$actual ne $orient} {
        miss "register file copy $copy is $actual, not $orient"
      }
    }
    if {![near [$a xMin] [$core xMin]] || ![near [$a yMax] [$core yMax]]} {
      miss "copy a is not in the north-west corner"
    }
    if {![near [$b xMin] [$core xMin]] || ![near [$b yMax] [$a yMin]]} {
      miss "copy b is not on the west edge under copy a"
    }
    if {![near [$c xMax] [$core xMax]] || ![near [$c yMax] [$core yMax]]} {
      miss "copy c is not in the north-east corner"
    }
  }
}

if {$level eq "vxu"} {
  # Dispatch buffer macros stand in the orientation of the plan, flush with
  # the south edge of the core and west of lane 0's east edge. The channel in
  # front of each pin edge holds no cell and no other macro.
  set lane0_east [[[lindex $ordered 0] getBBox] xMax]
  foreach {pattern orient} $macro_plan {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      miss "[llength $found] macros match $pattern"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      miss "macro [$inst getName] is [$inst getOrient], not $orient"
    }
    if {![near [$box yMin] [$core yMin]]} {
      miss "macro [$inst getName] is not flush with the south edge of the core"
    }
    if {[$box xMax] > $lane0_east} {
      miss "macro [$inst getName] lies east of lane 0"
    }

    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lassign [$iterm getAvgXY] ok x y
        lappend pin_x $x
      }
    }
    set channel [expr {round($pin_channel * $dbu)}]
    if {[tcl::mathfunc::max {*}$pin_x] <= [$box xMin] + $dbu} {
      set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {[tcl::mathfunc::min {*}$pin_x] >= [$box xMax] - $dbu} {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
      miss "macro [$inst getName] has its signal pins on more than one edge"
      continue
    }
    set blocking {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other isPlaced] && [overlaps [box_of [$other getBBox]] $front]} {
        lappend blocking [$other getName]
      }
    }
    if {[llength $blocking] > 0} {
      miss "[llength $blocking] cells lie in the pin channel of [$inst getName], first [lindex $blocking 0]"
    }
  }

  # Lanes in a row along the north edge, all R0, with narrow channels
  if {[llength $ordered] != 4} {
    miss "expected 4 lane partitions, found [llength $ordered]"
  }
  foreach inst $ordered {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      miss "partition [$inst getName] is [$inst getOrient], not R0"
    }
    if {![near [$box yMax] [$core yMax]]} {
      miss "partition [$inst getName] is not on the north edge of the core"
    }
  }
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set channel [um [expr {[[[lindex $ordered $i] getBBox] xMin] - [[[lindex $ordered [expr {$i - 1}]] getBBox] xMax]}]]
    puts [format "%-24s %8.2f um" "channel $i" $channel]
    if {$channel > [dict get $target channel_max] || $channel < 0} {
      miss [format "channel %d is %.2f um wide" $i $channel]
    }
  }

  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "%-24s %8.2f" "aspect ratio" $aspect]
  if {abs($aspect - [dict get $target aspect]) > $aspect_tolerance} {
    miss [format "aspect ratio %.2f is not about %.1f" $aspect [dict get $target aspect]]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan input. A scan flop is entered at SI and
# left at QN, a partition at its own scan input and the scan output of the
# same bit, and a plain chain-end flop at D and QN. The chain must reach the
# scan output of its own bit, and every scan flop must lie on exactly one
# chain.
# Repair buffers and inverters between two stops are passed through.
proc next_stop {net} {
  set stops {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend stops [list partition $inst $bit]
      } elseif {[[$inst getMaster] isSequential] && $pin eq "D" && ![string match SDFH* $master]} {
        lappend stops [list end $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set on_chain {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chain_count
  set net     [$bterm getNet]
  set length  0
  set steps   0
  set reached 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    # A net that goes on in a chain also carries the flop's functional loads,
    # so an SI, then a partition's scan input, then a chain-end D is taken
    # first, and the scan output only where none of them is left.
    set stops [next_stop $net]
    set kind {}
    foreach wanted {flop partition end} {
      set found [lsearch -all -inline -index 0 $stops $wanted]
      if {[llength $found] > 0} {
        set kind $wanted
        break
      }
    }
    if {$kind eq ""} {
      foreach stop [lsearch -all -inline -index 0 $stops port] {
        if {[[lindex $stop 1] getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
      break
    }
    if {[llength $found] != 1} {
      break
    }
    lassign [lindex $found 0] kind inst bit
    if {$kind eq "flop"} {
      dict incr on_chain [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "partition"} {
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      set net [[$inst findITerm QN] getNet]
    }
  }
  puts [format "%-24s %8d flops" "chain $chain" $length]
  if {!$reached} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
}

set scan_flops 0
set off_chain  0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      miss "scan flop [$inst getName] lies on more than one chain"
    }
  }
}
if {$chain_count == 0 || $off_chain > 0} {
  miss "$off_chain of $scan_flops scan flops lie on no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses] > 0} {
  error "floorplan targets: [llength $misses] misses"
}
puts "floorplan targets of $level: all met"
