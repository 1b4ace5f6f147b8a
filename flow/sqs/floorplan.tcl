# sqs floorplan

source flow/common.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# design and constraints
read_platform
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_wire_parasitics

# measure the synthesized area, each plain flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core of the frozen outline
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_width - [snap $core_width $site_width]) > 1e-6 || abs($core_height - [snap $core_height $row_height]) > 1e-6} {
  utl::error FLW 8 "The core of $core_width x $core_height um is no whole number of sites and rows."
}

# Macro corners go on a grid of whole rows and whole M4 track pitches from the die origin, so that the macros' M4
# pins lie on tracks, which the router needs to reach them. The core margin is a multiple of that grid, and the
# leaf macros on the grid must still touch the north edge of the core within a row.
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set row_dbu [$site getHeight]
set track_dbu [expr {round($m4_track_pitch * $dbu)}]
set grid_dbu $row_dbu
while {$grid_dbu % $track_dbu != 0} { incr grid_dbu $row_dbu }
set macro_grid [expr {double($grid_dbu) / $dbu}]
if {abs($core_margin / $macro_grid - round($core_margin / $macro_grid)) > 1e-6} {
  utl::error FLW 7 "The core margin $core_margin is no multiple of the macro grid $macro_grid."
}
set leaf_gap [expr {$core_margin + $core_height - $macro_height - [snap [expr {$core_margin + $core_height - $macro_height}] $macro_grid]}]
if {$leaf_gap >= $row_height - 1e-6} {
  utl::error FLW 9 [format "Leaf macros on the grid would stand %.3f um below the north edge of the core." $leaf_gap]
}
set core_area [expr {$core_width * $core_height}]
puts [format "starting utilization %.1f%%, cells at scan size and macros over the core" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro scale
set scale_x [expr {$core_width / $reference_width}]
set scale_y [expr {$core_height / $reference_height}]

# Put a macro on the placement and macro grids, from a lower-left corner in um, rounding down.
proc place_on_grid {inst x y orientation} {
  global core_left core_bottom site_width macro_grid
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
  set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $macro_grid]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Find the one macro whose hierarchical name matches a pattern.
proc find_macro {pattern} {
  set found [lmap inst [instances_of fakeregfile_128x64] {
    if {[regexp $pattern [plain_name $inst]]} { set inst } else continue
  }]
  if {[llength $found] != 1} {
    utl::error FLW 5 "[llength $found] register file instances match $pattern."
  }
  return [lindex $found 0]
}

# Place a facing pair around a channel, pins east on the left and west on the right.
proc place_facing_pair {left right centre y} {
  global channel_width macro_width
  place_on_grid $left [expr {$centre - $channel_width / 2 - $macro_width}] $y MY
  if {$right ne ""} {
    place_on_grid $right [expr {$centre + $channel_width / 2}] $y R0
  }
}

# bank columns on the south band, links below flags
set band_left [expr {$core_left + $bank_band_left * $scale_x}]
set band_right [expr {$core_left + $bank_band_right * $scale_x}]
set group_pitch [expr {max(($band_right - $band_left) / 4, 2 * ($macro_width + $macro_halo) + $channel_width)}]
set band_left [expr {($band_left + $band_right) / 2 - 2 * $group_pitch}]
set flags_bottom [expr {$core_bottom + [snap [expr {$macro_height + $column_gap + $macro_grid - 1e-6}] $macro_grid]}]
for {set group 0} {$group < 4} {incr group} {
  set centre [expr {$band_left + ($group + 0.5) * $group_pitch}]
  foreach ram {links flags} y [list $core_bottom $flags_bottom] {
    set left [find_macro "^g_bank\\\[[expr {2 * $group}]\\\]\\.u_queue_bank\\.u_${ram}_ram\\."]
    set right [find_macro "^g_bank\\\[[expr {2 * $group + 1}]\\\]\\.u_queue_bank\\.u_${ram}_ram\\."]
    place_facing_pair $left $right $centre $y
  }
}

# leaf pairs flush with the north edge
set leaf_bottom [expr {$core_top - $macro_height}]
set leaf_names {}
foreach inst [instances_of fakeregfile_128x64] {
  if {[regexp {^g_leaf\[(\d+)\]\.u_ready_map\.u_leaf_ram\.} [plain_name $inst] -> index]} {
    lappend leaf_names [list $index $inst]
  }
}
set leaves [lmap entry [lsort -integer -index 0 $leaf_names] { lindex $entry 1 }]
set leaf_pairs [expr {([llength $leaves] + 1) / 2}]
for {set pair 0} {$pair < $leaf_pairs} {incr pair} {
  set centre [expr {$core_left + [lindex $leaf_pair_centres $pair] * $scale_x}]
  place_facing_pair [lindex $leaves [expr {2 * $pair}]] [lindex $leaves [expr {2 * $pair + 1}]] $centre $leaf_bottom
}

# wheel heads over tails at the east edge, pins west
set wheel_x [expr {$core_right - $macro_width}]
set middle [expr {($core_bottom + $core_top) / 2}]
place_on_grid [find_macro {^u_timing_wheel\.u_tails_ram\.}] $wheel_x [expr {$middle - $column_gap / 2 - $macro_height}] R0
set heads_bottom [expr {$core_bottom + [snap [expr {$middle + $column_gap / 2 - $core_bottom + $macro_grid - 1e-6}] $macro_grid]}]
place_on_grid [find_macro {^u_timing_wheel\.u_heads_ram\.}] $wheel_x $heads_bottom R0

# Stack the wheel heads on its tails when the flow's fault test asks for it, so that the check below is seen to
# stop the flow.
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) eq "macro_overlap"} {
  set stacked [find_macro {^u_timing_wheel\.u_heads_ram\.}]
  set below [[find_macro {^u_timing_wheel\.u_tails_ram\.}] getBBox]
  $stacked setPlacementStatus PLACED
  $stacked setLocation [$below xMin] [$below yMin]
  $stacked setPlacementStatus FIRM
}

# Check every macro: placed, inside the core, on the grid, upright, apart from the others.
set macros [instances_of fakeregfile_128x64]
set faults 0
set core [$block getCoreArea]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {![$inst isPlaced]} { puts "macro $name is not placed"; incr faults; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"; incr faults
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0} {
    puts "macro $name is off the placement grid"; incr faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "macro $name is turned to [$inst getOrient]"; incr faults
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "macro $name overlaps [plain_name $other]"; incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 4 "$faults macro placement faults."
}
puts "[llength $macros] macros placed"

# pins by edge
set die_right [expr {$core_right + $core_margin}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $middle] -force_to_die_boundary
set edge_regions [dict create west left:* east right:* north top:* south_west bottom:0-$scan_corner_length \
  south_east bottom:[expr {$die_right - $scan_corner_length}]-$die_right]
foreach {side pattern} $pin_sides {
  set names [lsearch -all -inline -not [ports_matching $pattern] clk]
  set_io_pin_constraint -region [dict get $edge_regions $side] -pin_names $names
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_avoidance

# taps, with rows kept clear around the macros as their halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/sqs/pdn.tcl

# The register file's M4 supply rails start 0.024 um behind its signal pins, so a V4 via on a pin or beside it
# breaks M4 spacing to the rail. Block V4 and M5 in a strip along each pin edge, so that every pin is left on M4
# and its via up stands clear of the macro.
set inside [expr {round($pin_edge_inside * $dbu)}]
set outside [expr {round($pin_edge_outside * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]
  }
  foreach layer $pin_edge_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$strip
  }
}
puts "[llength $macros] pin edges kept free of [join $pin_edge_layers { and }]"

# scan flops
source flow/scan.tcl
swap_scan_flops
global_connect

save_stage $::env(STAGE_OUT)
