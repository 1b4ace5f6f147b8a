# sqs metal-only ECO: final views

source flow/common.tcl
source flow/eco_route.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# routed ECO, with the wires of the nets that it did not route set back as they were
set libraries [read_corner_libraries]
read_def $::env(STAGE_IN).def
set ::clock_tree_built 1
read_scenes $libraries
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The DEF carries no supply rules, so state them again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check the wires as sign-off does. Markers on wires that were set back go to the router.
set markers [route_markers $::env(STAGE_OUT).drc.rpt ""]
puts "router markers with the other wires set back: [llength $markers]"
for {set round 1} {$round <= 3 && [llength $markers]} {incr round} {
  set marked [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 3] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set marked $name $net }
    }
  }
  if {![dict size $marked]} break
  puts "marker round $round: [llength $markers] markers, routes [dict size $marked] nets again"
  destroy_wires [dict values $marked]
  route_again $::env(STAGE_OUT).round$round.drc.rpt
  set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).round$round.drc.rpt]
}
puts "router markers after the ECO: [llength $markers]"
puts "antenna violations: [check_antennas]"
puts "wiring faults: [check_wiring]"
check_placement -verbose
require_supplies 1

# Write the views before extraction, then time the result.
save_stage $::env(STAGE_OUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).timing.rpt
puts [format "after the ECO: setup wns %.2f ps at SS, hold wns %.2f ps at FF" \
  [worst_slack -max -scene slow_func] [worst_slack -min -scene fast_func]]
