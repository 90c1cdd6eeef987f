# ============================================================================
# backend.tcl : lane settings from clock tree to views
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built of LVT buffers, as the flops are, with a strong root at
# the south pin. The skew bound is half the lane's limit of 80 ps, because
# the tree builder otherwise spends skew on setup.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         40

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Flat timing of the unit reads hold inside a lane 4 to 6 ps worse than the
# lane alone, so the lane keeps 6 ps of hold in hand.
set setup_margin_tree      10
set hold_margin_tree       6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom_layer     M2
set route_top_layer        M6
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
