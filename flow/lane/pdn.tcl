# ============================================================================
# pdn.tcl : lane power grid with supply pins on M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M2 rails double the thin M1 rails. M5 straps alternate VDD and VSS every
# 2.16 um, so no cell is more than 2.2 um of rail from a strap of its net, and
# each macro is crossed by three or four of them. The M6 straps become the
# lane's supply pins, which the top reaches from M7.
define_pdn_grid -name lane -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}] -snap_to_grid
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register file macros
# ----------------------------------------------------------------------------

# The macros' supply stripes lie on M4 across their full width, and the macro
# grid crosses them with M5 straps at twice the density of the cell grid's,
# joined to the M6 straps above. The first strap of each net stays 1.08 um
# inside the macro edge, clear of the pins' M5 access.
define_pdn_grid -name register_files -macro -cells $macro_master -halo $macro_halo
add_pdn_stripe -grid register_files -layer M5 -width $m5_strap_width \
  -pitch $macro_m5_pitch -offset $macro_m5_offset -snap_to_grid
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
