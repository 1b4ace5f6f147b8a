# ECO routing procedures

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
proc marker_count {markers} {
  set counts [dict create]
  foreach marker $markers {
    dict incr counts "[lindex $marker 0] on [lindex $marker 1]"
  }
  set parts {}
  dict for {kind count} $counts { lappend parts "$count $kind" }
  if {![llength $parts]} { return "none" }
  join $parts ", "
}

# Check the wires as sign-off does and add the router's own markers.
proc route_markers {check_report router_report} {
  drt::check_drc -output_file $check_report
  lsort -unique [concat [read_markers $check_report] [read_markers $router_report]]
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

# Route the nets without wires, with the access vias inside the M1 pins as in the routing stage. The router can
# stop on a pin that it finds no access point for (DRT-1231), also on a net that was not touched; the wires of
# such nets come off too and the route runs again.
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

# Worst setup slack at SS and hold slack at FF over the given pins, in ps.
proc changed_slack {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property [get_pins $pin] slack_max_rise], \
      [get_property [get_pins $pin] slack_max_fall])}]
  }
  set_scene fast_func
  foreach pin $pins {
    set hold [expr {min($hold, [get_property [get_pins $pin] slack_min_rise], \
      [get_property [get_pins $pin] slack_min_fall])}]
  }
  set_scene slow_func
  list $setup $hold
}

# Print the design's worst slacks and those of the changed and new registers.
proc report_slack {label pins} {
  lassign [changed_slack $pins] setup hold
  puts [format "%s: setup wns %.2f ps at SS, hold wns %.2f ps at FF; changed registers: setup %.2f ps, hold %.2f ps" \
    $label [worst_slack -max -scene slow_func] [worst_slack -min -scene fast_func] $setup $hold]
}

# Read an ECO edit list, one edit a line: new cells and new registers with their pins and nets, and register pins
# to connect.
proc read_edits {file} {
  set channel [open $file]
  set edits [split [string trim [read $channel]] \n]
  close $channel
  return $edits
}

# Register pins that an edit list reconnects, and the data pins of the registers that it adds, as the database
# names them.
proc changed_pins {edits} {
  set block [ord::get_db_block]
  set pins {}
  foreach edit $edits {
    switch -- [lindex $edit 0] {
      connect { set pin [lindex $edit 2] }
      register { set pin D }
      default continue
    }
    set name [string map {[ \\[ ] \\]} [lindex $edit 1]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 41 "No instance [lindex $edit 1] in the edit list's design."
    }
    lappend pins "[$inst getName]/$pin"
  }
  return $pins
}

# Hold slack at FF of every endpoint under a margin, by pin name.
proc short_holds {margin} {
  with_output_to_variable text [list report_checks -path_delay min -scene fast_func -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin -format end]
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
