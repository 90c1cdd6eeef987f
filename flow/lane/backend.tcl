# ============================================================================
# backend.tcl : lane settings from clock tree to views
# ============================================================================

# ----------------------------------------------------------------------------
# Register threshold voltage
# ----------------------------------------------------------------------------

# Setup slack at SS on the tree that a flop needs to take RVT in the repair
# after it (flow/common/register_vt.tcl). With every flop of the repaired
# lane swapped, the worst path lost 41.5 ps (46.6 to 5.1 ps), the RVT flop's
# longer clock-to-output and setup time at both ends of it; the bound keeps
# 3.5 ps beyond that (record "Power recovery").
set register_vt_slack      45

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built of LVT buffers, as synthesis maps the flops, with a
# strong root at the south pin. The skew bound is half the lane's limit of
# 80 ps, because the tree builder otherwise spends skew on setup.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         40

# The tree aims at the libraries' slew of 37.5 ps at the register clock
# pins. A trial that aimed it at 75 ps, where the scan flops' clock pins
# draw the same internal power, took 0.11 mW off the lane's tree but made
# the lane's clock 7 ps later, which cost the top 14 ps of setup on the
# lane outputs into the port blocks (record "Power recovery"), so the lane
# keeps the default.

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Flat timing of the unit reads hold inside a lane 4 to 6 ps worse than the
# lane alone, so the lane kept 6 ps of hold in hand up to release 1.3. The
# clock gates of release 2.0 deepen the lane's tree by about 30 ps, and the
# routed lane then read its input paths up to 5.4 ps under their reading on
# global routes (uop_masked at +1.4 ps at FF with 6 ps here), where the
# unbuffered ones have no cell for the flow to swap. So the lane keeps 16 ps
# of hold in hand (record "Power at the RTL").
set setup_margin_tree      10
set hold_margin_tree       16

# Hold repair may also take the kit's delay cells, which give a hold path
# its delay at less power than a chain of BUFx2: the lane's hold cells drew
# 0.078 against 0.137 mW (record "Power recovery"). The cell bar keeps them,
# with every fractional drive strength, from the other repairs.
set hold_delay_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Hold on the routed lane
# Hold paths that the extracted wires read under the repair's hold margin
# get slower threshold twins of their data cells where setup allows, as in
# the top (flow/common/eco.tcl).
set eco_hold_swaps         1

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
