# ============================================================================
# tap.tcl : well taps and end caps
# ============================================================================

# The tap also serves as the end cap. The macro halo cuts the rows around each
# macro, which keeps cells off the macro edges. A level with pin channels
# widens the halo across the rows to the channel's width.
set halo_x [expr {[info exists pin_channel] ? $pin_channel : $macro_halo}]

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $macro_halo
