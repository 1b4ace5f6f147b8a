# sqs routing

source flow/common.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# clock tree stage, both modes at both corners
set libraries [read_corner_libraries]
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_scenes $libraries
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global route, M1 for cell pins alone and M8 and M9 left to the grid
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose
set text [utl::teeStringEnd]
set overflow [regexp -all -inline -line {^Total\s.*$} $text]
puts "global route totals: $overflow"

# repair on global routes
estimate_parasitics -global_routing
repair_design
sharpen_port_paths $port_path_transition $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_overshoot -max_buffer_percent $hold_buffer_percent \
  -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_connect

# Route again over the repaired cells. Overflow of the adjusted capacity is reported, and edges short of real
# tracks stop the run.
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose
set text [utl::teeStringEnd]
estimate_parasitics -global_routing
report_scenes $::env(STAGE_OUT).global.rpt
report_hold_margin $hold_margin
write_db $::env(STAGE_OUT)_global.odb
set totals [regexp -all -inline -line {^Total\s.*$} $text]
if {![llength $totals]} {
  utl::error FLW 21 "Global route printed no congestion totals."
}
set overflow [lindex [lindex $totals end] end]
set short [lindex [regexp -all -inline {(\d+) edges short of tracks} $text] end]
if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $text] || $short eq ""} { set short 0 }
puts "global route overflow $overflow over the adjusted capacity, $short edges short of tracks"
if {$short > 0} {
  utl::error FLW 20 "Global route left $short edges short of tracks, see $::env(STAGE_OUT).congestion.rpt."
}

# Route in detail, with the access vias kept inside the M1 pins where they fit. A via that stands out of a short
# pin bar, such as that of B2 in a flipped AOI221x1, can come within the corner spacing of the pin's own notch,
# and the router's later rounds do not move it.
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

# ASAP7's technology LEF has no antenna rules, so this check can only come out clean.
puts "antenna violations: [check_antennas]"
puts "wiring faults: [check_wiring]"

require_spares
save_stage $::env(STAGE_OUT)
