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

# spare cells
# The clusters go in once the chains are stitched, so that no spare flop joins a chain. Each cluster sits at its
# grid point, moved along its row off the macros and their halos, and is legalized with the rest below.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set cluster_width [[$db findMaster $spare_tie] getWidth]
foreach {kind master_name} $spare_cells {
  incr cluster_width [[$db findMaster $master_name] getWidth]
}

# Find the nearest start along a row at which a cluster clears every keep-out.
proc clear_start {x y width height keepouts core} {
  set step [expr {$height * 4}]
  for {set offset 0} {$offset < [$core dx]} {incr offset $step} {
    foreach start [list [expr {$x + $offset}] [expr {$x - $offset}]] {
      if {$start < [$core xMin] || $start + $width > [$core xMax]} continue
      set blocked 0
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$start < $x1 && $start + $width > $x0 && $y < $y1 && $y + $height > $y0} { set blocked 1; break }
      }
      if {!$blocked} { return $start }
    }
  }
  utl::error FLW 13 "No room for a spare cluster in the row at [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um."
}

set spare_names {}
set spare_nets {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set cluster [format "%s%02d_%02d" $spare_prefix $column $row]
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns - $cluster_width / 2.0)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows / $row_dbu) * $row_dbu}]
    set x [clear_start $x $y $cluster_width $row_dbu $keepouts $core]

    # tie cell and its net
    set low [odb::dbNet_create $block ${cluster}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${cluster}_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $low }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    lappend spare_names ${cluster}_tie
    lappend spare_nets ${cluster}_low

    # spare cells with every input on the tie net
    foreach {kind master_name} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$kind]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { $iterm connect $low }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend spare_names ${cluster}_$kind
    }
  }
}
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $spare_nets]
puts "spare cells: [expr {[llength $spare_names] - [llength $spare_nets]}] in [llength $spare_nets] clusters, each with its tie cell"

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

# Lock the spare clusters where they were legalized, so that no later placement moves them.
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
require_spares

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
