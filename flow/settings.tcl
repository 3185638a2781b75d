# ============================================================================
# settings.tcl
# Flow settings for the bullfinch block, by stage
# ============================================================================

set design_top        bullfinch
# Sign-off configuration name, which keys the rows of signoff/pending
set level_name        bullfinch
set platform_dir      $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the main flavour. SLVT is held to 35% of the cells. RVT is read
# only for the clock gate cell that the wrapper names, and new cells never
# come from it.
set vt_flavours       {L SL R}
set vt_library_tags   {LVT SLVT RVT}
set macro_masters     {fakeram_256x64 fakeram7_128x64}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* DLL* DHL*}
# The kit bars every *xp* cell, the hold buffers among them. They are
# freed, because a chain hop needs one of them where it needs three
# plain buffers.
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set place_site        asap7sc7p5t
set row_height        0.270
set site_width        0.054

set target_util       0.62
set aspect_ratio      1.6
# Core frozen at RTL freeze, from the four-lane netlist at 62 %
set frozen_core_width  220.590
set frozen_core_height 137.970
# Core-to-die margins in the aspect ratio, so die and core share it
set core_margin_y     2.160
set core_margin_x     3.456

# Macro grid: rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um
set macro_grid_y      2.160
set macro_halo        2.0
set channel_width     10.044
set back_gap          0.540
set mouth_depth       4.32
set band_side_min     16.5

# Weight table pairs on the west and east edges, from the top. The row
# stage's pair stands stacked at the west end of the row stage, narrow
# enough to leave the mouth of channel 0 clear. The east column drops
# below the strip that the row stage takes under the band, so that its
# pairs, side by side, leave channel 3 clear.
set table_plan {
  west {drop 0     pairs {row stacked lane0 side}}
  east {drop 15.12 pairs {lane3 side lane2 side lane1 side}}
}

# Macro queries on master and instance names. A bank's name gives the
# row that it holds and its set (0 for A, 1 for B). A table's name gives
# its lane, if any, and its table (b for B, bd for B').
set bank_master        fakeram_256x64
set table_master       fakeram7_128x64
set bank_name_pattern  {^u_store\.g_row\[(\d)\]\.u_channel\.g_set\[(\d)\]\.}
set row_table_pattern  {^u_row_stage\.u_weights\.u_(b|bd)_macro\.}
set lane_table_pattern {^g_lane\[(\d)\]\.u_lane\.u_weights\.u_(b|bd)_macro\.}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_file          doc/bullfinch.pins
set pin_layer         M5
set pin_track_pitch   0.048
set pin_track_offset  0.012
set pin_corner_keep   4.0
set pin_centre_port   core_clk

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set m5_width          0.120
set m5_spacing        0.072
set m5_pitch          5.400
set m5_offset         0.300
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.400
set m6_offset         0.513
set m7_width          0.544
set m7_spacing        0.480
set m7_pitch          10.800
set m7_offset         2.000
set m6_m7_cut_pitch   {0.078 0.078}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       16
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_out_buffer   BUFx2_ASAP7_75t_L
set scan_column_width 10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.68
# Setup repair aims past zero by this much, for what extraction adds
set setup_margin      10
# Setup repair only sizes and buffers, so that SLVT stays with synthesis
set setup_repair_options {-skip_vt_swap}
# With a share set, SLVT cells go back to LVT after each setup repair
# until SLVT is at most that share, on paths that keep the margin (ps).
set slvt_share_target {}
set vt_recovery_margin 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_max_slew      60
set cts_target_slew   48
set cts_max_skew      30
set clock_wire_layer  M5

# Hold repair behind the tree, on estimated wires, takes the ends that
# miss, the macros' data inputs aside. The ends that extraction then finds
# under the ECO margin are repaired on the routed layout. The margin
# covers the difference between the flow's extraction and the sign-off's,
# and the wires that the ECO itself moves.
set cts_hold_margin   0
set eco_hold_margin   5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set route_adjustment  0.25

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# One set of fillers for each flavour, so that a gap takes the implant of
# the cells beside it
set fill_cells        {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
