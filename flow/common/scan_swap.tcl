# ============================================================================
# scan_swap.tcl : swap plain flops for their SDFH scan twins
# ============================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, under the
# same name and on the same nets. Both have only QN, so the logic keeps its
# polarity. SE joins the scan enable port and SI a tie-low net until the
# chains are stitched. The reset synchronizer flops stay plain, because they
# must never shift, and so do the flops that end a chain, which take its last
# bit on D.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan enable port $scan_enable_port drives no net"
}

# Tie-low net for SI
set tie_master [$db findMaster $scan_tie_master]
set tie_cell   [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [odb::dbNet_create $block scan_si_low]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    [$tie_cell findITerm [$mterm getName]] connect $tie_net
  }
}

# Reset synchronizer instances
# A hierarchical netlist names the module of each cell. A flat one keeps only
# the instance path in the cell name, which the settings' patterns match.
proc in_reset_sync {inst} {
  set module [$inst getModule]
  while {$module ne "NULL" && $module ne ""} {
    if {[string match "${::reset_sync_module}*" [$module getName]]} {
      return 1
    }
    set parent [$module getModInst]
    if {$parent eq "NULL" || $parent eq ""} {
      break
    }
    set module [$parent getParent]
  }
  foreach pattern $::reset_sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set swapped    0
set kept       {}
set chain_ends {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[in_reset_sync $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set plain 0
  foreach pattern $scan_plain_patterns {
    if {[string match $pattern [$inst getName]]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend chain_ends [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[$inst getGroup] ne "NULL"} {
    error "scan swap: [$inst getName] belongs to a group, which the swap would drop"
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect $tie_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Flops of other kinds
set other_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match SDFH* [$master getName]]
      || [string match ICG* [$master getName]] || [lsearch -exact [concat $kept $chain_ends] [$inst getName]] >= 0} {
    continue
  }
  if {[in_reset_sync $inst]} {
    lappend kept [$inst getName]
  } else {
    incr other_flops
    puts "scan swap: not swapped [$inst getName] ([$master getName])"
  }
}

# Repair would buffer the tie net to thousands of loads, so it stays whole
# until the chains replace it.
$tie_net setDoNotTouch 1

global_connect
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer and [llength $chain_ends] chain-end flops kept plain, $other_flops other sequential cells"
