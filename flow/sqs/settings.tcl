# sqs flow settings

# design
set design sqs
set threads $::env(FLOW_THREADS)

# floorplan, with the outline derived at RTL freeze from the synthesized netlist (see the floorplan document)
set die_width 234.738
set die_height 148.230
set core_margin 2.16
set core_utilization 0.53
set core_aspect 1.6
set m4_track_pitch 0.048

# macro placement, in um of the 196 x 122 um reference core, scaled to the real core
set reference_width 196.0
set reference_height 122.0
set bank_band_left 34.0
set bank_band_right 162.0
set leaf_pair_centres {55.5 140.5}
set channel_width 14.0
set column_gap 1.0
set macro_halo 1.0

# power grid
set rail_width 0.018
set macro_strap_pitch 2.7
set m7_width 0.544
set m7_pitch 21.6
set macro_m7_pitch 3.6
set macro_m7_offset 1.2
set mesh_width 1.6
set mesh_pitch 10.0
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# taps
set tap_distance 25

# pins by edge, the clock at mid-height on the west edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_corner_length 30.0
set pin_corner_avoidance 3.0
set pin_sides {
  west       {^(clk|rst_n|pclk|presetn|db_.*|apb_.*)$}
  east       {^cpl_.*$}
  north      {^gnt_.*$}
  south_west {^(scan_en|test_mode|scan_(in|out)\[[0-38]\])$}
  south_east {^scan_(in|out)\[[4-7]\]$}
}

# routing, with V4 and M5 kept off a strip along each register file pin edge, from the macro's M4 obstruction
# inside to 0.2 um outside
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set pin_edge_layers {V4 M5}
set pin_edge_inside 0.1
set pin_edge_outside 0.2

# routing adjustment and fill
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# placement
set place_density 0.60
set max_region_density 0.70
set max_slvt_share 0.28
set core_chains 8
set chain_balance 0.05

# spare cells, one cluster of each kind at every point of a grid over the core (see the floorplan document)
set spare_prefix spare_
set spare_columns 12
set spare_rows 8
set spare_cells {
  inv   INVx2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  mux2  AO22x1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_skew 50
set trunk_layers M6-M7
set trunk_ndr_layers {M6 M7}
set macro_leaf_buffers {
  BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set macro_leaf_start BUFx5_ASAP7_75t_L
set macro_sizing_passes 3
set macro_lead_floor -3
set macro_lead_aim 6
set macro_lead_ceiling 10

# timing repair, in ps
# Hold is repaired to 10 ps in the router's timer, which gave the worst hold path into a register file 3.7 ps
# more slack than the sign-off's open timer did (run signoff-full-5, 4.5 against 0.8 ps at FF).
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 10
# Hold repair aims 3 ps past the margin at the ends that miss it, because legalization and routing took up to 1.7 ps
# of it back in release 1.2.
set hold_overshoot 3
# Port paths keep their transitions under 40 ps at SS, where the router's timer and the open timer still agree.
set port_path_transition 40

# regions for the density check, x0 y0 x1 y1 in um of the reference core
set regions {
  west        {0 0 34 122}
  bank_band   {34 0 162 69}
  middle_band {34 69 162 88}
  north_left  {34 88 98 122}
  north_right {98 88 162 122}
  east        {162 0 196 122}
}

# cells that placement repair may not use, as in synthesis
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}
