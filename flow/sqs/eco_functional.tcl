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

# Read the edit list: new cells and registers with their pins and nets, and register pins to connect to new nets.
set edits [read_edits $::env(ECO_EDITS)]
set changed_pins [changed_pins [lsearch -all -inline -index 0 $edits connect]]
puts "edit list: [llength $edits] lines, [llength $changed_pins] register pins to reconnect"

# time the routed wires before the change
set markers [route_markers $::env(STAGE_OUT).before.drc.rpt ""]
puts "router markers before the ECO: [llength $markers]"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).before.rpt
report_slack "before the ECO" $changed_pins
set setup_before [worst_slack -max -scene slow_func]
set short_before [short_holds $hold_margin]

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

# Add the new registers as scan flops, as the floorplan stage swaps them, at the middle of the registers that
# they read and feed. Clock, scan enable and scan input follow once the cells have places.
set new_registers {}
foreach edit $edits {
  if {[lindex $edit 0] ne "register"} continue
  lassign $edit - name master_name place pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    utl::error FLW 42 "New register $name is a $master_name, which has no scan twin."
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set instances $name $inst
  lappend added $inst
  lappend new_registers $inst
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $nets $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}
puts "ECO added [llength $new_registers] registers"
set changed_pins [changed_pins $edits]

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

# Whether a flop's clock comes from the clock port through buffers alone, with no clock gate on the way.
proc ungated_clock {inst port} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set iterm [$driver findITerm A]
  }
  return 0
}

# The scan flop that a flop's output shifts into, if that is the only scan input on the net, the net reaches no
# port and the next flop does not also take the net as data, as a synchronizer's second stage does.
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set successors {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend successors [$iterm getInst] }
  }
  if {[llength $successors] != 1} { return "" }
  set next [lindex $successors 0]
  if {[[$next findITerm D] getNet] eq $net} { return "" }
  return $next
}

# Scan flops of the core clock's ungated leaves, with their places, for the new registers to join.
set neighbours {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
  if {![ungated_clock $inst clk]} continue
  lassign [$inst getLocation] x y
  lappend neighbours [list $inst $x $y]
}
puts "scan flops on ungated leaves of clk: [llength $neighbours]"

# Clock each new register from the leaf of the nearest such flop that can take a flop behind it in its chain,
# share that flop's branch of the scan enable tree, and shift right behind it. A leaf takes a few new sinks at
# most, because every sink added to a leaf makes its clock later and takes hold slack from the paths that it
# captures.
set eco_leaf_sinks 3
set scan_pins {}
set chain_growth [dict create]
set leaf_growth [dict create]
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set by_distance [lsort -integer -index 0 [lmap entry $neighbours {
    list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
  }]]
  set previous ""
  foreach entry $by_distance {
    set candidate [lindex $entry 1]
    set leaf [[$candidate findITerm CLK] getNet]
    if {[dict exists $leaf_growth $leaf] && [dict get $leaf_growth $leaf] >= $eco_leaf_sinks} continue
    if {[chain_successor $candidate] ne ""} {
      set previous $candidate
      break
    }
  }
  if {$previous eq ""} {
    utl::error FLW 43 "No scan flop on an ungated clk leaf can take [plain_name $inst] behind it."
  }
  set next [chain_successor $previous]
  set shift_net [[$previous findITerm QN] getNet]
  [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  [$inst findITerm SI] connect $shift_net
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  foreach net [list $shift_net [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  lappend scan_pins "[$inst getName]/SI" "[$next getName]/SI"
  dict incr chain_growth [plain_name $previous]
  dict incr leaf_growth [[$inst findITerm CLK] getNet]
  puts "register [plain_name $inst]: clock [[[$inst findITerm CLK] getNet] getName], scan enable\
    [[[$inst findITerm SE] getNet] getName], shifts from [plain_name $previous] into [plain_name $next]"
}
puts "new registers joined [dict size $chain_growth] places in the chains and [dict size $leaf_growth] clock leaves"
lappend changed_pins {*}$scan_pins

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
# is the new cells with their nets, the drivers of the nets that the change loaded or rerouted, and the input
# nets of endpoints whose hold slack the change took below the margin, where the repair may add hold buffers.
proc hold_unchanged {added nets {inputs {}}} {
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
  foreach net $inputs {
    dict set free $net 1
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

# Endpoints under the hold margin that were not, or had more slack, before the change. Rerouted clock leaves
# move the clock at their other sinks by a picosecond or so, also at sinks behind clock gates on those leaves.
set degraded {}
dict for {pin slack} [short_holds $hold_margin] {
  if {[dict exists $short_before $pin] && $slack >= [dict get $short_before $pin] - 0.05} continue
  set slash [string last / $pin]
  if {$slash < 0} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL"} { lappend degraded $net }
}
set degraded [lsort -unique $degraded]
puts "endpoints that the change took below the hold margin: [llength $degraded]"
if {[worst_slack -max -scene slow_func] < $setup_floor || [llength $degraded]} {
  set routed_places [dict create]
  foreach inst [$block getInsts] {
    dict set routed_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set held [hold_unchanged $added [dict values $touched] $degraded]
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
