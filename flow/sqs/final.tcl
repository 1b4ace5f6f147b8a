# sqs fill and final views

source flow/common.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

set libraries [read_corner_libraries]
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_scenes $libraries
set_wire_parasitics

# fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose
require_supplies 1

# Write the views before extraction, which drops the router's patches.
save_stage $::env(STAGE_OUT)

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).timing.rpt
