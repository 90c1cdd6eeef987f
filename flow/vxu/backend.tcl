# ============================================================================
# backend.tcl : top level settings from clock tree to GDS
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

# The flops on paths to and from the lanes keep LVT. Those paths run in the
# windows of the lane port budgets, and global routing took up to 28 ps more
# from them than the placement estimate at the swap had shown: with these
# flops of RVT, the port block's std_credit into lane 0 went from +17.1 ps
# after the repair to -11.4 ps on global routes (record "Power recovery").
set register_vt_keep_partition_flops 1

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

# The tree aims at the libraries' slew of 37.5 ps at the register clock
# pins, as in the lane (flow/lane/backend.tcl).

# ----------------------------------------------------------------------------
# Slew into the lanes
# ----------------------------------------------------------------------------

# The top's repair sees each lane input through the lane's view, which since
# the rebudget leaves most of the period inside the lane, so nothing holds
# the wires into the lanes to the lane's port budgets. Without a limit a
# micro-op bit into lane 0 was driven by an SDFHx1 and an INVx1 at 190 and
# 120 ps of slew, and took 274 ps of its 270 ps budget. Every input pin of
# the lane's budget views therefore carries this slew limit (flow.mk passes
# it to flow/lane/budget_view.py), which the top's repair holds the wires
# into the lanes to. Set on every net of the top, as up to release 1.2, the
# limit cost 2,176 buffers and 0.74 mW, most of them on nets that reach no
# lane (record "Power breakdown").
set lane_input_slew_max    80

# Every other net of the top is held to a looser slew limit, the 118 ps
# that the repair on global routes asks of nets running into or over the
# lanes. Without one, that repair once found 2,320 such nets with slower
# edges, added 3,739 buffers and overflowed the strip (record "Power
# recovery").
set data_slew_max          118

# ----------------------------------------------------------------------------
# Clock centring on the routed top
# ----------------------------------------------------------------------------

# Threshold flavours that the leaf buffer of each lane clock pin may take,
# and the spread of the lane pins' arrivals that a choice may leave. The
# specification allows 20 ps between lane pins, and 5 ps are kept in hand.
set partition_centring_flavours {L R}
set partition_pin_spread_max   15

# The clock check times the trunks on the sign-off extraction, which read
# them 5.1 to 10.0 ps later than this stage's estimate on release 2.0's
# first build (u_lane1 at 170.1 ps against 161.0 ps). A choice must
# therefore leave every trunk 10 ps inside the lane set's latency here
# (record "Power at the RTL").
set partition_trunk_margin 10

# Own sinks' centring on the routed top
# With every trunk held 10 ps inside its limit, release 2.0's first build
# left the top's own sinks -3.1 to +17.5 ps from the lanes' mean by this
# stage's estimate (all four lane leaves already of the fastest flavour
# that the centring above takes), and the clock check read them at -4.9 to
# +20.0 ps on the sign-off extraction, on their 20 ps limit (record "Top
# register window"). Where the estimate comes within the allowance of that
# limit, the heads of the own tree's branches may therefore take SLVT, which
# the specification allows for up to 25% of the cells. A choice keeps hold
# at FF to the top's figure of release 1.2 (+8.3 ps at 900 MHz, +10.2 ps at
# 1 GHz); the hold swaps after it bring paths back to the repair's margin
# where setup allows.
set own_centring_flavour     SL
set own_sink_spread_max      20
set own_centring_allowance   5
set own_centring_hold_min    [dict get {900mhz 8.3 1ghz 10.2} $::env(VXU_GRADE)]

# A choice must also keep every lane pin's trunk within the source latency
# that the lane constraints assume for it (165 ps at SS), since one lane set
# describes all four places. In the 1 GHz grade of release 1.2 the choice
# put u_lane2/clk at 166.7 ps.
set partition_constraints      [file normalize $::env(FLOW_DIR)/../constraints/lane_func.sdc]

# Setup on the routed top
# Slack that the threshold swaps on the routed top restore on every path,
# which leaves room for the difference between the router's extraction and
# sign-off's.
set eco_setup_margin           5

# Hold on the routed top
# Hold paths that the extracted wires read under the repair's hold margin
# get slower threshold twins of their data cells where setup allows. With
# registers of RVT and hold repaired on global routes, the routed top read
# a scan input of the dispatch buffer at +4.2 ps at FF against its 10 ps
# (record "Power recovery").
set eco_hold_swaps             1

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

# Sign-off reads hold on the paths from the top's clk inputs into its
# registers below the flow on the same routed top: its extraction puts the
# capturing registers' clock 2.3 ps further behind the registers that the
# port delays count from, and the data path 1.4 ps faster. In release 1.3
# the worst of them, ld_data[76] into u_port1's load register, read +9.7 ps
# in the flow and +6.0 ps in sign-off at FF (900 MHz), under the +8.3 ps of
# release 1.2; at 1 GHz +9.7 ps against +10.2. On global routes these paths
# read up to 13 ps more than on the routed top (u_port3's load registers
# +21.8 against +8.4 ps), where the routed tree moves the port blocks'
# clock against the registers that the port delays count from. So on
# global routes, after the hold repair, each path from these inputs that
# ends under the repair's margin plus this one has its first buffer from
# the port swapped for the delay cell of its width (flow/common/corners.tcl,
# input_hold_swap), about 9 ps more at FF for no area. With 4 ps here, the
# 57 paths under 14 ps took delay cells and sign-off still read ld_data[76]
# at +6.6 ps; with 20 ps no path that stays a buffer ended under +12.5 ps
# in the flow. Timed with 4 ps more margin in the repairs themselves, the
# same paths drew 460 to 530 more hold buffers into the packed port blocks,
# and the lane-output windows beside them lost 20 ps of setup (record "Top
# hold margin on the input ports").
set input_hold_margin        20
set input_hold_margin_ports  {disp_valid disp_uop* disp_scalar* cmpl_credit
                              ld_valid ld_preg* ld_data* st_ready aclken scan_in*}

# The top's hold repair keeps to the cells of its other repairs. With the
# kit's delay cells, as in the lane, the hold cells on global routes drew
# 0.135 against 0.304 mW, but the repair also put delay cells on the paths
# from the lane outputs into the port blocks, which left those paths 5 ps
# of setup slack; with the smallest delay cell alone, 6 ps (record "Power
# recovery").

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
