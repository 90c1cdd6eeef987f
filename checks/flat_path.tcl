# ============================================================================
# flat_path.tcl : one lane register file path of the flat unit, reported
# ============================================================================
#
# Reports the worst path through the read data of one register file macro of
# one lane copy, read flat with the top's constraints as the flat timing
# check reads it: setup at the slow corner, hold at the fast one. The delay
# of the macro's clock-to-data arc in the report carries the derate that the
# session applies to the macro.

source $::env(CHECK_DIR)/load_design.tcl

set macro   $::env(CHECK_PATH_MACRO)
set check   [dict get {slow max fast min} $corner]
set kind    [dict get {max setup min hold} $check]
set reports $::env(CHECK_REPORTS)
file mkdir $reports

set data_pins [get_pins $macro/rdata_out*]
if {[llength $data_pins] != 64} {
  error "flat path: [llength $data_pins] read data pins on $macro, not 64"
}
set path [lindex [find_timing_paths -path_delay $check -through $data_pins] 0]
if {$path eq ""} {
  error "flat path: no path through $macro read data"
}
set report $reports/[string map {/ _ . _} $macro]_${kind}_$corner.rpt
report_checks -path_delay $check -through $data_pins -format full_clock_expanded \
  -fields {input_pin} -digits 1 > $report
puts "FLAT PATH $macro $kind $corner: slack [format %.1f [get_property $path slack]] ps,\
  endpoint [get_full_name [get_property $path endpoint]], report $report"
