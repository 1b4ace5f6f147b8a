# sqs metal-only ECO from spare cells

source flow/common.tcl
source flow/eco_route.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# Start from the final database: fill stays, and only wires and connections change.
set libraries [read_corner_libraries]
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_scenes $libraries
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# index instances and nets by their names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}

# note every instance, its place, orientation and master before the edits
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set edits [read_edits $::env(ECO_EDITS)]
puts "edit list: [llength $edits] lines"

# time the final wires before the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set setup_before [worst_slack -max -scene slow_func]
set hold_before [worst_slack -min -scene fast_func]
puts [format "before the ECO: setup wns %.2f ps at SS, hold wns %.2f ps at FF" $setup_before $hold_before]

# Take each used spare's inputs off its tie net, connect them and its output, and move the loads.
global_route -start_incremental
set touched [dict create]
set spares [dict create]
set kept_nets [dict create]
foreach edit $edits {
  lassign $edit kind name pin net_name
  if {![dict exists $instances $name]} {
    utl::error FLW 50 "No instance $name in the final database."
  }
  set inst [dict get $instances $name]
  if {$kind in {connect drive} && ![string match spare_* $name]} {
    utl::error FLW 51 "Edit $kind on $name, which is not a spare cell."
  }
  if {$kind eq "connect"} { dict set spares $name $inst }
  if {![dict exists $nets $net_name]} {
    if {$kind eq "connect"} {
      utl::error FLW 52 "No net $net_name for the input $name/$pin."
    }
    dict set nets $net_name [odb::dbNet_create $block $net_name]
  }
  set net [dict get $nets $net_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 53 "No pin $pin on $name."
  }
  set old [$iterm getNet]

  # The spares and their tie nets are kept from every repair, so they are opened for the edit alone.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      dict set kept_nets [$other getName] $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] $net
}
foreach net [dict values $kept_nets] {
  $net setDoNotTouch 1
}
puts "ECO connected [dict size $spares] spare cells and changes [dict size $touched] nets"

# Every cell must keep its master, place and orientation, fill included.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne \
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $places]} {
  utl::error FLW 54 "The ECO changed $changed cells, where it may only change connections."
}

# Take the wires off the changed nets, so that the router draws them again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
route_again $::env(STAGE_OUT).round0.drc.rpt
set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).round0.drc.rpt]
puts "router markers after the ECO route: [llength $markers]"

# Route the nets at any marker again, three rounds at most.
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
  set touched [dict merge $touched $marked]
  destroy_wires [dict values $marked]
  route_again $::env(STAGE_OUT).round$round.drc.rpt
  set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).round$round.drc.rpt]
}
puts "router markers after the ECO route: [llength $markers]"
puts "ECO routed [dict size $touched] nets in all"
puts "antenna violations: [check_antennas]"
puts "wiring faults: [check_wiring]"

# Write the routed DEF and the nets that the ECO routed, for the wires of the other nets to be set back.
set channel [open $::env(STAGE_OUT).touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel [string map {\\ ""} $name] }
close $channel
write_def $::env(STAGE_OUT).def
puts "wrote $::env(STAGE_OUT).def"
