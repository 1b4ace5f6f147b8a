# sqs ECO on the routed database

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

# Read the markers of a router or checker report, each as type, layer, box in um and nets.
proc read_markers {file} {
  set markers {}
  if {![file exists $file]} { return $markers }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $nets]
    }
  }
  lsort -unique $markers
}

# Count markers by type and layer, for the log.
proc marker_summary {markers} {
  set counts [dict create]
  foreach marker $markers {
    dict incr counts "[lindex $marker 0] on [lindex $marker 1]"
  }
  set parts {}
  dict for {kind count} $counts { lappend parts "$count $kind" }
  if {![llength $parts]} { return "none" }
  join $parts ", "
}

# Check the wires as sign-off does and add the router's own markers, which also hold its open nets.
proc route_markers {check_report router_report} {
  drt::check_drc -output_file $check_report
  lsort -unique [concat [read_markers $check_report] [read_markers $router_report]]
}

# Whether a box in database units overlaps one of the windows, kept in buckets of a given size.
proc in_windows {bbox windows bucket} {
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set x1 [$bbox xMax]
  set y1 [$bbox yMax]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $windows $bx,$by]} continue
      foreach window [dict get $windows $bx,$by] {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} { return 1 }
      }
    }
  }
  return 0
}

# Nets at the markers, and the signal nets on the pins of every cell within a halo of them, in um. Of a macro
# only the pins inside the halo count. Clock nets and supplies stay unless a marker names them.
proc marker_nets {markers halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bucket [expr {10 * $units}]
  set nets [dict create]
  set windows [dict create]
  foreach marker $markers {
    lassign $marker type layer box names
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
    lassign $box x0 y0 x1 y1
    set window [list [expr {round(($x0 - $halo) * $units)}] [expr {round(($y0 - $halo) * $units)}] \
      [expr {round(($x1 + $halo) * $units)}] [expr {round(($y1 + $halo) * $units)}]]
    lassign $window wx0 wy0 wx1 wy1
    for {set bx [expr {$wx0 / $bucket}]} {$bx <= $wx1 / $bucket} {incr bx} {
      for {set by [expr {$wy0 / $bucket}]} {$by <= $wy1 / $bucket} {incr by} {
        dict lappend windows $bx,$by $window
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![in_windows [$inst getBBox] $windows $bucket]} continue
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {$macro && ![in_windows [$iterm getBBox] $windows $bucket]} continue
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# Take the wires off nets under an open incremental global route, so that the router draws them again.
proc destroy_wires {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
}

# Route the nets without wires, with the access vias kept inside the M1 pins as in the routing stage. The router
# can stop on a pin that it finds no access point for (DRT-1231), also on a net that was not touched; the wires
# of such nets come off too and the route runs again.
proc route_again {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set nets {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$text\n$message"] {
      foreach word [regexp -all -inline {[^\s.,;:()]+/[^\s.,;:()]+} $line] {
        set slash [string last / $word]
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    if {![llength $nets]} {
      error $message
    }
    puts "detailed route found no access to [llength $nets] pins, routes their nets again"
    destroy_wires $nets
  }
  utl::error FLW 30 "Detailed route kept stopping on pins without access."
}

# markers and wiring faults left by the routing stage
set markers [route_markers $::env(STAGE_OUT).before.drc.rpt $::env(STAGE_IN).drc.rpt]
set open_wires [check_wiring]
puts "router markers before the ECO: [llength $markers] ([marker_summary $markers]), wiring faults $open_wires"

# time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).before.rpt
set setup_before [worst_slack -max -scene slow_func]
set hold_before [worst_slack -min -scene fast_func]
puts [format "before the ECO: setup wns %.2f ps at SS, hold wns %.2f ps at FF" $setup_before $hold_before]
set setup_worst [tcl::mathfunc::min {*}[lmap scene {slow_func fast_func slow_shift fast_shift} { worst_slack -max -scene $scene }]]
set hold_under [report_hold_margin $hold_margin]

# Pass a clean database through unchanged when setup holds and every endpoint keeps the hold margin in both modes
# at both corners. Extraction drops the router's patches from what the session would write, so the input files
# are copied rather than written again, and dated now, so that make sees the stage done.
set timing_ok [expr {$setup_worst >= 0 && $hold_under == 0}]
if {$timing_ok && ![llength $markers] && $open_wires == 0} {
  puts "no ECO needed"
  file mkdir [file dirname $::env(STAGE_OUT)]
  foreach extension {odb def v} {
    file copy -force $::env(STAGE_IN).$extension $::env(STAGE_OUT).$extension
    file mtime $::env(STAGE_OUT).$extension [clock seconds]
  }
  exit
}

if {!$timing_ok} {
  # note every instance and its place before the edits
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  # repair on the extracted wires, under an open incremental global route
  global_route -start_incremental
  sharpen_port_paths $port_path_transition $dont_use_cells
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  strengthen_worst_path $dont_use_cells
  repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_overshoot -max_buffer_percent $hold_buffer_percent \
    -warn_on_max_buffer_count

  # Hold buffers can drive long wires beyond the slew limit, so repair the design rules once more and hold again.
  repair_design
  repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_overshoot -max_buffer_percent $hold_buffer_percent \
    -warn_on_max_buffer_count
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
  route_again $::env(STAGE_OUT).round0.drc.rpt
  set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).round0.drc.rpt]
  puts "router markers after the timing repair: [llength $markers] ([marker_summary $markers])"
}

# Route the nets at each marker again, with those of the cells around it, in a halo that grows by half a micron
# each round. The router keeps the other wires but may move them to make way. A round that leaves more markers
# than it found can end in thousands of them, so the next one takes only the nets that its markers name.
set marker_rounds 4
set marker_halo 0.5
set halo $marker_halo
for {set round 1} {$round <= $marker_rounds && [llength $markers]} {incr round} {
  set nets [marker_nets $markers $halo]
  puts "marker round $round: [llength $markers] markers, routes [llength $nets] nets again"
  destroy_wires $nets
  route_again $::env(STAGE_OUT).round$round.drc.rpt
  set found [llength $markers]
  set markers [route_markers $::env(STAGE_OUT).drc.rpt $::env(STAGE_OUT).round$round.drc.rpt]
  puts "marker round $round: [llength $markers] markers left ([marker_summary $markers])"
  set halo [expr {[llength $markers] > $found ? 0 : $halo + $marker_halo}]
}
puts "router markers after the ECO: [llength $markers] ([marker_summary $markers])"
puts "antenna violations: [check_antennas]"
puts "wiring faults: [check_wiring]"

# Write the views, then time the result on fresh extraction.
require_spares
save_stage $::env(STAGE_OUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes $::env(STAGE_OUT).after.rpt
puts [format "after the ECO: setup wns %.2f ps at SS, hold wns %.2f ps at FF" \
  [worst_slack -max -scene slow_func] [worst_slack -min -scene fast_func]]

# Fail the stage on any endpoint under the hold margin, and take its views away so that make runs it again.
set hold_under [report_hold_margin $hold_margin]
if {$hold_under > 0} {
  foreach extension {odb def v} { file delete $::env(STAGE_OUT).$extension }
  utl::error FLW 31 "$hold_under endpoints are under the hold margin of $hold_margin ps after the ECO."
}
