# sqs timing ECO on the routed database

source flow/common.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# routed design, both modes at both corners
set libraries [read_corner_libraries]
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_scenes $libraries
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).before.rpt
set setup_before [worst_slack -max -scene slow_func]
set hold_before [worst_slack -min -scene fast_func]
puts [format "before the ECO: setup wns %.2f ps at SS, hold wns %.2f ps at FF" $setup_before $hold_before]

# Pass a database without violations through unchanged. Extraction drops the router's patches from what the
# session would write, so the input files are copied rather than written again, and dated now, so that make
# sees the stage done.
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "no ECO needed"
  file mkdir [file dirname $::env(STAGE_OUT)]
  foreach extension {odb def v} {
    file copy -force $::env(STAGE_IN).$extension $::env(STAGE_OUT).$extension
    file mtime $::env(STAGE_OUT).$extension [clock seconds]
  }
  exit
}

# note every instance and its place before the edits
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# repair on the extracted wires, under an open incremental global route
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net of an instance that is new or moved, so that the router draws them again.
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO added $added instances, moved $moved and reroutes [dict size $touched] nets"
global_route -end_incremental

# route the touched nets
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "antenna violations: [check_antennas]"
puts "wiring faults: [check_wiring]"

# Write the views, then time the result on fresh extraction.
save_stage $::env(STAGE_OUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).after.rpt
puts [format "after the ECO: setup wns %.2f ps at SS, hold wns %.2f ps at FF" \
  [worst_slack -max -scene slow_func] [worst_slack -min -scene fast_func]]
