# ============================================================================
# backend.tcl : top level settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The lanes are sinks whose own tree is known from their timing views, so
# the builder balances the top's registers against the lanes' mean arrival.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         40

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set setup_margin_tree      10
set hold_margin_tree       2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom_layer     M2
set route_top_layer        M7
set route_layer_adjustment 0.20

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold voltage has its own implant layer, so every gap takes
# fillers of the flavour of its neighbours.
set fill_masters {
  DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL
}
