# ============================================================================
# macro_derate.sdc : variation of the macros with a typical view only
# ============================================================================
#
# The register file macros, fakeregfile_64x64 in each lane and
# fakeregfile_128x64 in the dispatch buffer, have a typical view only, so
# their cell delays take 10% early and late, where other cells and nets take
# 5%. Every constraint file of both levels sources this file after its 5%
# derates, so each session applies the rule to the macros that it reads: the
# lane's in a lane, the dispatch buffer's in the top, and all fifteen when the
# unit is read flat with the top's constraints.
#
# A kind is derated where the design holds an instance of it. Its library
# must then be read, or the query below stops the session.
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ $macro" *]] > 0} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  }
}
