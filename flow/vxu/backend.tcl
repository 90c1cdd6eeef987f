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
# At 20 ps the lanes' latest registers line up with the top's latest, and
# the top's registers lay -0.7 to +19.4 ps from the lanes' mean, 0.6 ps
# inside their limit. Each lane's clock pin is therefore asked for 10 ps
# more latency, about half the top's spread, which centres the top's
# registers on the lanes' mean. A buffer in front of each pin added 34 ps
# at SS and put them 14 to 26 ps before it.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         20
set partition_clock_offset 10

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------

# The top's repair sees each lane input through the lane's view, which since
# the rebudget leaves most of the period inside the lane, so nothing holds
# the wires into the lanes to the lane's port budgets. A slew limit on every
# net of the top keeps their drivers strong. Without it a micro-op bit into
# lane 0 was driven by an SDFHx1 and an INVx1 at 190 and 120 ps of slew, and
# took 274 ps of its 270 ps budget.
set data_slew_max          80

# ----------------------------------------------------------------------------
# Clock centring on the routed top
# ----------------------------------------------------------------------------

# Threshold flavours that the leaf buffer of each lane clock pin may take,
# and the spread of the lane pins' arrivals that a choice may leave. The
# specification allows 20 ps between lane pins, and 5 ps are kept in hand.
set partition_centring_flavours {L R}
set partition_pin_spread_max   15

# Setup on the routed top
# Slack that the threshold swaps on the routed top restore on every path,
# which leaves room for the difference between the router's extraction and
# sign-off's.
set eco_setup_margin           5

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set setup_margin_tree      10
# Flat timing reads hold at the top's input registers a few picoseconds
# worse than the top alone, where the lanes' registers move the mean clock
# arrival that the port delays count from, so the top keeps 10 ps. In the
# 1 GHz grade the top kept 10 ps here and read 7.2 ps at FF in sign-off
# (scan shift paths of the mask unit), under the release's 8.3 ps, so the
# grade keeps 13 ps (record "1 GHz grade: sign-off").
set hold_margin_tree       [dict get {900mhz 10 1ghz 13} $::env(VXU_GRADE)]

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
