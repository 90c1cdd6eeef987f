# ============================================================================
# route_trial.tcl : trial global route of a placed level
# ============================================================================

source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
set stage_db $::env(FLOW_OUT)/placed.odb
source $::env(FLOW_DIR)/common/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set congestion_file $reports/route_trial.congestion.rpt
file delete -force $congestion_file

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router prints its table of demand by layer only when verbose. The table
# is kept from the log and read back below.
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file $congestion_file
set route_log [utl::teeStringEnd]

# ----------------------------------------------------------------------------
# Overflow by layer
# ----------------------------------------------------------------------------

set layer_lines {}
set total 0
foreach line [split $route_log \n] {
  if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
         -> layer resource demand usage max_h max_v overflow]} {
    lappend layer_lines [format "%-8s %10d %10d %8.2f %% %10d" $layer $resource $demand $usage $overflow]
    incr total $overflow
  }
}
if {[llength $layer_lines] == 0} {
  error "route trial: the router's table of demand by layer was not found"
}

# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------

# Each gcell edge short of tracks is binned into a window of the size below
# and charged with its overflow. The worst windows are listed with the
# modules that drive their nets, as registers keep their module path.
set window [expr {round(10.0 * $dbu)}]
set spots     {}
set spot_nets {}
set nets      {}
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
    } elseif {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage over]} {
      set overflow $over
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set key [list [expr {int($x0 * $dbu) / $window}] [expr {int($y0 * $dbu) / $window}]]
      dict incr spots $key $overflow
      foreach {match net} $nets {
        dict lappend spot_nets $key $net
      }
    }
  }
  close $handle
}

proc driver_module {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return "(port)"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]
      if {[[$inst getMaster] isBlock]} {
        return $name
      }
      if {[regexp {^(u_[a-z_0-9]+(\.u_[a-z_0-9]+)?)\.} $name -> module]} {
        return $module
      }
      return "(logic)"
    }
  }
  return "(port)"
}

set spot_lines {}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $spots]
foreach {key overflow} [lrange $ranked 0 19] {
  lassign $key column row
  set modules {}
  foreach net [lsort -unique [dict get $spot_nets $key]] {
    dict incr modules [driver_module $net]
  }
  set named {}
  foreach {module count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $modules] 0 7] {
    lappend named "$module $count"
  }
  lappend spot_lines [format "%5.0f to %5.0f  %5.0f to %5.0f  %8d  %s" \
    [expr {$column * $window / double($dbu)}] [expr {($column + 1) * $window / double($dbu)}] \
    [expr {$row * $window / double($dbu)}] [expr {($row + 1) * $window / double($dbu)}] \
    $overflow [join $named ", "]]
}
if {[llength $spot_lines] == 0} {
  lappend spot_lines "none"
}

# ----------------------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------------------

# The detailed router's access points are found for every pin without
# routing. A macro pin with a net and no access point would stay open.
set access_failed [catch {pin_access} access_message]
set access_lines {}
set pins_without_access 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $partition_masters [$master getName]] >= 0} {
    continue
  }
  set pins    0
  set missing 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr missing
    }
  }
  incr pins_without_access $missing
  lappend access_lines [format "%-44s %-3s %4d pins, %3d without access" \
    [$inst getName] [$inst getOrient] $pins $missing]
}
if {$access_failed} {
  lappend access_lines "pin access failed: $access_message"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open $reports/route_trial.summary w]
foreach line [list \
    "layer      resource     demand    usage     overflow" \
    {*}$layer_lines \
    [format "%-8s %43d" total $total] \
    "" \
    "hot spots, 10 um windows" \
    "x (um)          y (um)          overflow  nets by driving module" \
    {*}$spot_lines \
    "" \
    "macro pins with a net" \
    {*}$access_lines] {
  puts $line
  puts $handle $line
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$total > 0 || $pins_without_access > 0} {
  error "route trial: $total tracks of overflow, $pins_without_access macro pins without access"
}
