# ============================================================================
# backend.tcl : top level settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each lane counts as one sink at its latest register, the
# max_clock_tree_path of its view, about 10 ps after the lanes' mean arrival
# that the top's registers are held to. Bounded at 40 ps, the tree let the
# lanes come early and left the top's registers up to 22 ps after that mean.
# At 20 ps the lanes' latest registers line up with the top's latest, which
# centres the top's registers on the lanes' mean.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         20

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set setup_margin_tree      10
# Flat timing reads hold at the top's input registers a few picoseconds
# worse than the top alone, where the lanes' registers move the mean clock
# arrival that the port delays count from, so the top keeps 10 ps.
set hold_margin_tree       10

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
