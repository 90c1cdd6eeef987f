# ============================================================================
# strip_ports.tcl : takes output ports off a copy of a netlist
# ============================================================================

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the top module
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\)\\s*;" $text -> header]} {
  puts stderr "strip_ports: no module $top in $source"
  exit 1
}
lassign $header first last
set kept {}
foreach name [split [string range $text $first $last] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set text [string replace $text $first $last "\n  [join $kept ",\n  "]"]

# Declarations become plain wires
foreach port $ports {
  set count [regsub -all "(^|\n)(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1\\2wire\\3 $port;" text]
  if {$count != 1} {
    puts stderr "strip_ports: $port is declared $count times as an output in $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
