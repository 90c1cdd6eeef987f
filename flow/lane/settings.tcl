# ============================================================================
# settings.tcl : lane partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline
# The core is a whole number of 0.054 um sites wide and 0.27 um rows tall,
# and the die adds one row above and below it, so that the outer rails stay
# inside the die. The utilization counts the standard cells, with the scan
# flops swapped in, and the three macros over the core. Repair at placement
# grew the cell area by 3.4 % in the lane of 20 queue entries (4,437.0 to
# 4,589.2 um2), and the core is sized for 54 % after placement:
#   synthesized cells      24,757 cells                       4,013.1 um2
#   scan flops             7,056 x (SDFH - DFFHQN) 0.0729       514.4 um2
#   placed cells           4,527.5 x 1.034                    4,681.4 um2
#   macros                 3 x 8.36 x 28.0                      702.2 um2
#   content                                                   5,383.6 um2
#   core at 54 %           5,383.6 / 0.54                     9,970   um2
# The top's die is 4 lanes, 3 channels of 6 um and 4.05 um edges wide, and
# the lane, a strip of 38.07 um and the edges tall. A 2.5:1 die then asks
# for a lane about 91 um wide and 109 um tall:
#   core                   1687 sites x 405 rows = 91.098 x 109.350 um
#   die                    91.098 x 109.890 um
#   utilization            5,383.6 / 9,961.6                     54.0 %
#   top die                about 390.5 x 156.1 um               2.50 : 1
set core_sites             1687
set core_rows              405
set edge_sites             0
set edge_rows              1

# Register file copies
# Copies A and B stand against the west edge, A at the north corner and B
# under it, turned MY so that their pins face east into the datapath. Copy C
# stands at the north-east corner in R0 with its pins facing west.
set macro_master           fakeregfile_64x64
set macro_halo             1.08

# Pins
# Every signal pin lies on the south edge, on the two vertical layers below
# the lane's top layer. Interfaces run west to east in this order, and the
# clock pin sits at the centre of the edge between the two halves.
set pin_layers             {M3 M5}
set pin_groups_west        {std_ uop_ {rst_n scan_en scan_in}}
set pin_groups_east        {ldw_ msk_ cmp_ {crd_ done_ scan_out}}
set pin_edge_margin        1.0
set pin_clock_gap          1.0

# Own area
# The lane holds no partitions, so its utilization counts the whole core.
set partition_masters      {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M1 carries only cell pins and rails, and M6 is the lane's top layer.
set signal_layers          M2-M6
set clock_layers           M4-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Macro straps
# A register file macro draws 6.9 mA at 4.83 mW, and each M5 strap over it
# carries its share up to 4.32 um to the nearest M6 strap of its net. With
# the cell grid's two straps of each net, the macros read 8.9 mV, over the
# lane's 7.0 mV (1.0 % of 0.7 V). Four straps of each net halve the current
# of every strap and every via under it.
set rail_width             0.018
set m5_strap_width         0.12
set m5_strap_pitch         4.32
set m6_strap_width         0.288
set m6_strap_pitch         8.64
set macro_m5_pitch         2.16
set macro_m5_offset        1.08
set supply_pin_layer       M6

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
set reset_sync_patterns    {}
set scan_plain_patterns    {}
set scan_chain_input       scan_in
set scan_chain_output      scan_out
set scan_row_height        2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.62
set setup_margin           0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Loops timed together: name, start pins and end pins
# The select loop runs from the queue entries' ready bits through the select,
# the bus A tag and the tag compare back to the ready bits. The EX loop runs
# from the operand and write-data registers through the EX bypass, the ALU and
# the mask merge to the write-data register.
set timing_loops {
  select  {u_select.g_entry*.ready*_q*/CLK}              {u_select.g_entry*.ready*_q*/D}
  ex      {u_pipe.op?_q*/CLK u_pipe.wd_q*/CLK}           {u_pipe.wd_q*/D}
}
