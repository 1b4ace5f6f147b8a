# Small floorplan settings for the failing check

set core_utilization 0.53
set core_aspect 1.6
set reference_width 196.0
set reference_height 122.0
set column_gap 1.0
set macro_halo 1.0
set scan_corner_length 30.0
set pin_sides {
  west       {^(clk|scan_en)$}
  south_west {^scan_(in|out)\[[0-1]\]$}
}
set signal_layers M2-M7
set power_layers {M8 M9}
set max_region_density 0.70
set max_slvt_share 0.28
set core_chains 1
set chain_balance 0.05
set regions {
  all {0 0 196 122}
}
