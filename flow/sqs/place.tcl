# sqs placement

source flow/common.tcl
source flow/scan.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# floorplan and constraints
read_platform
read_db $::env(STAGE_IN).odb
# Leave the scan enable free in the flow, so that shift paths get repaired and the enable gets a buffer tree.
# Sign-off holds it by case analysis in each mode.
set sqs_scan_free 1
read_constraints $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density
require_supplies 0

# scan chains by location
stitch_scan_chains $core_chains clk pclk
require_constrained
global_placement -incremental -timing_driven -density $place_density

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# Keep the port buffers through later repairs, because sign-off wants a buffer at every port that switches. The
# supply ports are skipped, since their nets reach every cell and would hold every buffer of the design.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
  }
}
repair_design
global_connect
require_supplies 0

# detailed placement
detailed_placement
check_placement -verbose
require_supplies 1
require_constrained

# placed timing at the slow corner
estimate_parasitics -placement
utl::teeFileBegin $::env(STAGE_OUT).timing.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

save_stage $::env(STAGE_OUT)
