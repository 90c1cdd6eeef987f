# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

# Every flop whose SI sits on the tie-low net of the scan swap joins a chain.
# The level's scan inputs and outputs are taken in bit order, one chain each,
# or only the bits that the settings list. The flops are cut into as many
# vertical bands as there are chains, west to east. Each chain climbs the
# west half of its band and comes back down the east half, in rows of a few
# microns, so that both its ends lie near the south edge where the scan pins
# are. Within each half band the flops of one clock net, the ungated clock
# or the output of one clock gate, follow each other, so that a chain
# crosses from one gate's flops to another's only a few times: the tree
# places a gate's flops apart from the rest, and every crossing is a hold
# path for the repair. A chain ends at its scan output, or at the D pin of
# its chain-end flop where the settings name one.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set tie_net [$block findNet scan_si_low]
if {$tie_net eq "NULL"} {
  error "scan stitch: the tie-low net of the scan swap is missing"
}
$tie_net setDoNotTouch 0

# Chain ports
proc ports_in_order {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set chain_inputs  [ports_in_order $scan_chain_input]
set chain_outputs [ports_in_order $scan_chain_output]
if {[info exists scan_chain_bits]} {
  set chain_inputs  [lmap bit $scan_chain_bits {lindex $chain_inputs $bit}]
  set chain_outputs [lmap bit $scan_chain_bits {lindex $chain_outputs $bit}]
}
set chains [llength $chain_inputs]
if {$chains == 0 || $chains != [llength $chain_outputs] || "" in $chain_inputs || "" in $chain_outputs} {
  error "scan stitch: $chains chain inputs against [llength $chain_outputs] outputs"
}

# Chain-end flops, by the index in their register's name
set chain_ends {}
if {[info exists scan_chain_end_flop]} {
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${scan_chain_end_flop}\\\[(\\d+)\\\]" $name -> index]} {
      dict set chain_ends $index $inst
    }
  }
  if {[dict size $chain_ends] != $chains} {
    error "scan stitch: [dict size $chain_ends] chain-end flops for $chains chains"
  }
}

# Flops by location
set flops {}
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan stitch: [$inst getName] has no clock net"
    }
    lappend flops [list $x $y $inst [$clock_net getName]]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan stitch: $count flops in $chains chains"

# Snake order within one half band
proc snake {flops descending row} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $row}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$descending} {
    set order [lreverse $order]
  }
  set result {}
  set east 0
  foreach key $order {
    set members [lsort -integer -index 0 [dict get $rows $key]]
    if {$east} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set east [expr {!$east}]
  }
  return $result
}

# Snake order of each clock net's flops in turn within one half band, the
# nets taken by their mean height in the direction of the snake
proc snake_by_clock {flops descending row} {
  set nets {}
  foreach flop $flops {
    dict lappend nets [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {net members} $nets {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $net]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  if {$descending} {
    set keyed [lreverse $keyed]
  }
  set result {}
  foreach entry $keyed {
    lappend result {*}[snake [dict get $nets [lindex $entry 1]] $descending $row]
  }
  return $result
}

set row [expr {round($scan_row_height * $dbu)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set order [concat [snake_by_clock [lrange $band 0 [expr {$half - 1}]] 0 $row] \
                    [snake_by_clock [lrange $band $half end] 1 $row]]

  # scan_in to the first SI, each QN to the next SI
  set previous [[lindex $chain_inputs $chain] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [[lindex $chain_inputs $chain] getName]]
    [lindex $chain_inputs $chain] connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The chain-end flop leaves its scan input's net for the last QN
  if {[dict size $chain_ends] > 0} {
    set end_flop [dict get $chain_ends $chain]
    set data [$end_flop findITerm D]
    $data disconnect
    $data connect $previous
    puts "scan stitch: chain $chain from [[lindex $chain_inputs $chain] getName] to [$end_flop getName], [llength $order] flops"
    continue
  }

  # The output's old driver was a constant, which goes if nothing else uses it
  set output [lindex $chain_outputs $chain]
  set old_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan stitch: chain $chain from [[lindex $chain_inputs $chain] getName] to [$output getName], [llength $order] flops"
}

# The tie-low net is left with its driver alone
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "scan stitch: [[$iterm getInst] getName] is still tied low"
  }
  set tie_cell [$iterm getInst]
  $iterm disconnect
  odb::dbInst_destroy $tie_cell
}
odb::dbNet_destroy $tie_net
