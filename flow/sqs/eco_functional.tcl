# sqs functional ECO on the routed database

source flow/common.tcl
source flow/eco_route.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# Start from the routed database before fill. The final stage only adds fill to it, and with the rows still
# open the new cells find free sites beside their nets without any other cell moving, where the filled
# database would first need its fillers taken out.
set libraries [read_corner_libraries]
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_scenes $libraries
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Index instances and nets by their names without escapes, as the edit list gives them.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}

# Read the edit list: new cells with their pins and nets, and register pins to connect to new nets.
set edits [read_edits $::env(ECO_EDITS)]
set changed_pins [changed_pins $edits]
puts "edit list: [llength $edits] lines, [llength $changed_pins] register pins to reconnect"

# time the routed wires before the change
set markers [route_markers $::env(STAGE_OUT).before.drc.rpt ""]
puts "router markers before the ECO: [llength $markers]"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).before.rpt
report_slack "before the ECO" $changed_pins
set setup_before [worst_slack -max -scene slow_func]
set hold_before [worst_slack -min -scene fast_func]

# note every instance, its place and its master before the edits
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Add the new cells and nets, under an open incremental global route.
global_route -start_incremental
set touched [dict create]
set added {}
foreach edit $edits {
  if {[lindex $edit 0] ne "cell"} continue
  lassign $edit - name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 40 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set instances $name $inst
  lappend added $inst
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $nets $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Connect the changed registers to their new cones.
set loose {}
foreach edit $edits {
  if {[lindex $edit 0] ne "connect"} continue
  lassign $edit - name pin net_name
  set iterm [[dict get $instances $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  dict set touched [[dict get $nets $net_name] getName] [dict get $nets $net_name]
  if {$old ne "NULL"} { lappend loose $old }
}

# Delete the gates that drive nothing now, back through their inputs, and the nets left without pins. A net
# that only lost a load keeps its driver and is routed again.
set removed {}
set destroyed [dict create]
while {[llength $loose]} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[dict exists $destroyed $net]} continue
  dict set touched [$net getName] $net
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] ne "OUTPUT"} { set live 1 }
      }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && ![$input isSpecial]} { lappend loose $input }
    }
    lappend removed "[plain_name $inst] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
puts "ECO added [llength $added] cells and removed [llength $removed]"
foreach entry $removed { puts "removed $entry" }

# Put each new cell at the middle of the pins on its nets, then legalize the new cells alone. New cells that
# feed one another take their places from each other, so three passes let a cone settle.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# Lock every other cell while the new ones are legalized, and restore the statuses after.
proc lock_unchanged {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
set locked [lock_unchanged $added]
detailed_placement
unlock $locked
check_placement -verbose
global_connect

# Keep the repair to the changed paths: every cell and net outside them is held while it runs. The free part
# is the new cells with their nets, and the drivers of the nets that the change loaded or rerouted.
proc hold_unchanged {added nets} {
  set free [dict create]
  foreach inst $added {
    dict set free $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set free [$iterm getNet] 1 }
    }
  }
  foreach net $nets {
    dict set free $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { dict set free [$iterm getInst] 1 }
    }
  }
  set held {}
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[dict exists $free $object] || [$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
  }
  return $held
}
proc release {held} {
  foreach object $held { $object setDoNotTouch 0 }
}

# Cells that are new since the start, and nets of cells that are new, moved or resized, which the router must
# draw again.
proc changed_cells {places} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] \
          [[$inst getMaster] getName]]} continue
    lappend found $inst
  }
  return $found
}
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Repair setup and hold on the changed paths, on placement estimates of their new wires.
estimate_parasitics -placement
report_slack "placed ECO, estimated wires" $changed_pins
lassign [changed_slack $changed_pins] setup hold
if {$setup < $setup_margin || $hold < $hold_margin} {
  set held [hold_unchanged $added {}]
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
  release $held
  set before [llength $added]
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]] && [lsearch -exact $added $inst] < 0} { lappend added $inst }
  }
  puts "repair added [expr {[llength $added] - $before}] cells on the changed paths"
  set locked [lock_unchanged $added]
  detailed_placement
  unlock $locked
  check_placement -verbose
  global_connect
  report_slack "repaired ECO, estimated wires" $changed_pins
}

# Take the wires off every net of a cell that is new, moved or resized, and off the nets that lost a pin, so
# that the router draws them again.
set changed [changed_cells $places]
set touched [dict merge $touched [nets_of $changed]]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO changed [expr {[llength $changed] - [llength $added]}] existing cells and reroutes [dict size $touched] nets"
global_route -end_incremental
route_again $::env(STAGE_OUT).round0.drc.rpt
set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).round0.drc.rpt]
puts "router markers after the ECO route: [llength $markers]"

# Repair once more on the extracted wires if the change cost the design slack, more than a picosecond below
# both its start and the margins, with the same hold on the rest of the design.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "routed ECO" $changed_pins
set setup_floor [expr {min($setup_before, $setup_margin) - 1}]
set hold_floor [expr {min($hold_before, $hold_margin) - 1}]
if {[worst_slack -max -scene slow_func] < $setup_floor || [worst_slack -min -scene fast_func] < $hold_floor} {
  set routed_places [dict create]
  foreach inst [$block getInsts] {
    dict set routed_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set held [hold_unchanged $added [dict values $touched]]
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
  release $held
  foreach inst [changed_cells $places] {
    if {[lsearch -exact $added $inst] < 0 && ![dict exists $places [$inst getName]]} { lappend added $inst }
  }
  set locked [lock_unchanged $added]
  detailed_placement
  unlock $locked
  check_placement -verbose
  global_connect
  set again [changed_cells $routed_places]
  set rerouted [nets_of $again]
  foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set touched [dict merge $touched $rerouted]
  puts "repair on the routed ECO: [llength $again] cells new, moved or resized, reroutes [dict size $rerouted] nets"
  global_route -end_incremental
  route_again $::env(STAGE_OUT).repair.drc.rpt
  set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).repair.drc.rpt]
  puts "router markers after the repair route: [llength $markers]"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_slack "repaired routed ECO" $changed_pins
}

# Route the nets that markers name again, a few rounds at most.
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

# Write the routed DEF and the nets that the ECO routed. Before fill the DEF goes on to have the wires of the
# other nets set back.
set channel [open $::env(STAGE_OUT).touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel [string map {\\ ""} $name] }
close $channel
write_def $::env(STAGE_OUT).def
puts "wrote $::env(STAGE_OUT).def"
