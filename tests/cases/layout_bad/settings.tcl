# Small layout settings for the failing cell check

set reference_width 196.0
set reference_height 122.0
set macro_halo 1.0
set max_region_density 0.70
set max_slvt_share 0.28
set regions {
  west {0 0 20 122}
  rest {20 0 196 122}
}
set spare_prefix spare_
set spare_columns 2
set spare_rows 2
set spare_cells {
  inv  INVx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
