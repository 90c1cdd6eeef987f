# ============================================================================
# settings.tcl : top level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline
# Four lanes stand in a row along the north edge of the core, with channels
# between them and an edge all round. The strip under them holds the top's
# own cells and the dispatch buffer macros, which stand upright at its west
# end. It is a macro's height tall, with the halo and a dozen rows above it
# for the registers under lane 0's pins:
#   lane grid              lane pins on M3 and M5 tracks           0.144 um
#   lanes and channels     4 x 91.098 + 3 x 6.102                382.698 um
#   edges                  4.176 west, 4.086 east                  8.262 um
#   macros                 on the M4 grid, 0.030 um above the edge 33.630 um
#   halo to a row, 12 rows 1.200 + 3.240                           4.440 um
#   strip                  141 rows                               38.070 um
#   die                    390.960 x 156.060 um (lane 109.89 um)    2.51 : 1
# The top's own area is the core less the lanes and the channels. Its
# content, the cells with the scan flops swapped in and the three macros,
# fills about a fifth of it (21.6 % after routing, record "Static IR drop of
# the top and the lane"). At 52 % the strip would be about 14 um tall, less
# than half an upright macro, so the top misses its utilization target.
set partition_master       vxu_lane
set partition_pattern      {u_lane(\d+)}
set lane_grid              0.144
set channel_width          6.0
set edge_sites             75
set edge_rows              15
set strip_rows             141

# Dispatch buffer macros
# The copies stand upright and flush with the south edge of the core, west to
# east in this order, after a band for the dispatch input registers. The copy
# of micro-op bits 127:64 faces west to those registers and to the
# completion merge, which reads it. The copies of bits 63:0 and of the scalar
# face each other across the steering, which reads both. Every pin edge looks
# onto a channel without rows. A channel of 4.32 um gives 90 M5 tracks for
# the wires that cross the macros on M6 and drop to their M4 pins. At 2.16 um
# the detailed route left over 400 shorts on M6 where those wires came down,
# at the east edges of the low and the scalar copy.
set macro_master           fakeregfile_128x64
set macro_plan {
  u_dispatch_buffer.u_uop_high.*  R0
  u_dispatch_buffer.u_uop_low.*   MY
  u_dispatch_buffer.u_scalar.*    R0
}
set macro_halo             1.08
set pin_channel            4.32

# The bands are 240 sites wide. Their regions then take about three quarters
# of a macro's height at the region density (187 and 201 um2 of cells), and
# leave the rows above to the macros' clock gates and the logic between them.
set dispatch_width         12.96
set steering_width         12.96

# The macros' pins lie 0.060 um above a multiple of 0.144 um in the master,
# and M4 tracks 0.012 um above a multiple of 0.048 um, so the macros stand on
# a multiple of 0.048 um.
set macro_y_grid           0.048

# Placement regions
# The dispatch band holds the input registers, the completion tag read-ahead
# and the completion merge, the steering band the steering and its
# read-ahead. Each port block stands under its lane, lane 0's partly over the
# macros, the mask unit at the centre between lanes 1 and 2 and the AXI4-Lite
# registers at the east end. A cell joins the first region whose patterns
# match its name. The clock gates of the macro wrappers join none, so that
# they can sit at the macros' clock pins.
set region_patterns {
  steering   {u_steering.* u_dispatch_buffer.u_steer_ahead.*}
  dispatch   {u_dispatch_buffer.* u_completion_merge.*}
  mask_unit  {u_mask_unit.*}
  axi        {u_axi.*}
}
set region_free_patterns  {u_dispatch_buffer.u_uop_high.* u_dispatch_buffer.u_uop_low.* u_dispatch_buffer.u_scalar.*}
set port_block_pattern     {u_port(\d+)}
set mask_unit_width        32.0
set east_width             24.0
set region_density         0.6
set region_min_rows        4

# Pins
# Dispatch and completion enter on the west edge and the AXI4-Lite group on
# the east edge, both within the strip's height. Load and store data slices,
# and the lane chains' scan ports, lie under their lanes on the south edge.
# The clock sits at the centre of the south edge with the shared load and
# store controls, the resets and the top's own chains.
set side_pin_layers        {M4 M6}
set south_pin_layers       {M5 M7}
set west_pins              {disp_valid disp_ready disp_uop disp_scalar cmpl_valid cmpl_data cmpl_credit}
set east_pins              {axi_}
set centre_pins            {ld_valid ld_ready ld_preg st_valid st_ready rst_n aresetn scan_en}
set lane_slice_pins        {ld_data scan_in scan_out st_data}
set lane_slice_bits        {64 4 4 64}
set east_end_pins          {aclken}
set pin_edge_margin        1.0

# Own area
# The lanes and the channels between them are not the top's own area.
set partition_masters      [list $partition_master]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers          M2-M7
set clock_layers           M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps
# The rails are 0.018 um wide, so M1 and M2 together have 28 ohm a micron.
# The clock tree lines its leaf buffers up along one rail pair in each band,
# about 0.3 mA over 10 um of rail. M5 straps every 4.32 um, the lane's pitch,
# keep each cell within 2.16 um of a strap of its net. The rows over the
# macros keep the former 10.8 um, because their M2 and M4 tracks carry every
# wire across the west end. Each dispatch buffer macro draws 6.9 mA at
# 4.86 mW, and M8 and M9 every 10.8 um halve the run on its M7 straps:
#   rail, 10.8 um pitch    0.3 mA / 10 um x 28 ohm/um x 10.8^2 / 8    12.2 mV
#   rail, 4.32 um pitch    0.3 mA / 10 um x 28 ohm/um x 4.32^2 / 8     2.0 mV
#   limit, 2.0 % of 0.7 V                                             14.0 mV
# Cut pitches keep the stacked via cuts of M6 to M7 and M8 to M9 at the
# spacing that the sign-off deck wants, which is wider than the LEF's.
set rail_width             0.018
set m5_strap_width         0.12
set m5_strap_pitch         4.32
set m5_sparse_pitch        10.8
set m6_strap_width         0.288
set m6_strap_pitch         4.32
set m7_strap_width         0.544
set m7_strap_pitch         10.8
set m8_strap_width         1.6
set m8_strap_pitch         10.8
set m9_strap_width         1.6
set m9_strap_pitch         10.8
set m6_m7_cut_pitch        0.078
set m8_m9_cut_pitch        0.114
set macro_m5_pitch         4.32
set macro_pdn_halo         0.5
set supply_pin_layer       M9

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

set scan_enable_port       scan_en
set scan_tie_master        TIELOx1_ASAP7_75t_R
set reset_sync_module      vxu_reset_sync
set reset_sync_patterns    {u_rst_sync.* *.u_reset_sync.*}

# The flops that start and end the lanes' chains and end the top's stay
# plain, because each takes its chain's bit on D in shift mode too.
set scan_plain_patterns    {u_port*.scan_head_q* u_port*.scan_tail_q* scan_tail_q*}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The lanes' chains 0 to 15 pass through the lanes alone. The top's own
# chains are 16 to 19, and chain 16 + i ends in scan_tail_q[i], which drives
# its scan output.
set scan_chain_input       scan_in
set scan_chain_output      scan_out
set scan_chain_bits        {16 17 18 19}
set scan_chain_end_flop    scan_tail_q
set scan_row_height        2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.60
set setup_margin           0

# ----------------------------------------------------------------------------
# Routing trial
# ----------------------------------------------------------------------------

# Window kept east of the westmost dispatch buffer macro
set trial_margin           2.0

# ----------------------------------------------------------------------------
# Pin escape of turned macros
# ----------------------------------------------------------------------------

# Turned, every pin of a dispatch buffer macro sits on one M4 track, 24 nm
# beyond the ends of the macro's 0.096 um M4 supply stripes. Each connected
# pin gets a stub of M4 as wide as the pin, run across the pin edge, and a V4
# at its far end on the first M4 track whose via landing clears the stripe
# ends by more than M4's wide-metal spacing. Landings of neighbouring pins
# closer than M4's end-to-end spacing go one track further out. The stub is
# as wide as the pin unless escape_width is raised.
set escape_layer           M4
set escape_via             VIA45
set escape_width           0.024
set escape_end_to_end      0.040

# Turned macros stand with their pin centres on both the M4 and the M5
# tracks, at these offsets above a multiple of macro_y_grid.
set turned_x_phase         0.024
set turned_y_phase         0.016

# Escape window: one turned macro along the south edge of a strip of 59 rows
# (15.93 um), a flop at every signal pin and a core margin on each side
set window_orient          MYR90
set window_rows            59
set window_margin          2.0
set window_flop            DFFHQNx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing_loops           {}
