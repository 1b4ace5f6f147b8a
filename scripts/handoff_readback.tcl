# Hand-off views read back

# Run in openroad with HANDOFF_DIR, READBACK_DIR, CORNER (SS or FF) and VIEW: top (abstract and timing model in a
# small top), block (routed DEF with the corner's SPEF) or netlist (NETLIST with the whole SDC of MODE).
set handoff_dir $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set corner $::env(CORNER)
set view $::env(VIEW)
set design sqs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
puts "reading back the $view view of $design at $corner"

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {$view ne "top"} {
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64} {
    read_lef $platform_dir/lef/$lef.lef
  }
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]] {
      read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Copy the hand-off SDC for the port paths: no driving cells, and port delays from the clock ports, since a top
# has no register of the block to refer to. For the top, the derates of the block's own cells go too.
proc port_sdc {from to top} {
  set in [open $from]
  set text [string map [list "\\\n" ""] [read $in]]
  close $in
  set out [open $to w]
  foreach line [split $text \n] {
    if {[regexp {^(#|current_design|set_driving_cell)} $line]} continue
    if {$top && [regexp {^set_timing_derate .*get_lib_cells} $line]} continue
    regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    puts $out $line
  }
  close $out
}

# Worst slack of the paths from or to a group of ports, with the far end's cell.
proc port_paths {name direction ports {checks {setup hold}} {targets {}}} {
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set options [expr {[llength $targets] ? [list -to $targets] : {}}]
    set paths [find_timing_paths -$direction [get_ports $ports] {*}$options -path_delay $side -group_path_count 1 \
      -sort_by_slack]
    if {![llength $paths]} {
      puts "no $check path $direction $name"
      exit 1
    }
    set path [lindex $paths 0]
    set ends [list [get_property $path startpoint] [get_property $path endpoint]]
    if {$direction eq "to"} { set ends [lreverse $ends] }
    lassign $ends port far
    set far_cell [expr {[get_cells -quiet -of_objects $far] eq "" ? "port" : [get_property [get_cells -of_objects $far] ref_name]}]
    puts [format "path %s %s %.2f %s %s %s" $name $check [get_property $path slack] [get_full_name $port] \
      [get_full_name $far] $far_cell]
  }
}

switch -- $view {
  top {
    # abstract and timing model under a small top
    read_lef $handoff_dir/$design.lef
    read_liberty $handoff_dir/${design}_$corner.lib
    read_verilog tests/cases/handoff_top/sqs_top.v
    link_design sqs_top
    set master [[ord::get_db] findMaster $design]
    set pins {}
    set layers {}
    set supply {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$type eq "POWER" || $type eq "GROUND"} {
            dict lappend supply [$mterm getName] $layer
          } else {
            lappend layers $layer
          }
        }
      }
      if {$type ne "POWER" && $type ne "GROUND"} { lappend pins [$mterm getName] }
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "abstract: %.3f x %.3f um, %d signal pins on %s" [expr {double([$master getWidth]) / $units}] \
      [expr {double([$master getHeight]) / $units}] [llength $pins] [lsort -unique $layers]]
    dict for {net found} $supply { puts "abstract: supply $net on [lsort -unique $found]" }
    puts "abstract: obstructions on $obstructions"
    set lib_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells ${design}_[string tolower $corner]/$design]] {
      get_property $pin name
    }]
    set missing [lmap pin $pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    puts "model: [llength $lib_pins] pins, [llength $missing] abstract pins missing from it"
    if {[llength $missing]} { exit 1 }

    set sdc $readback_dir/top_$corner.sdc
    port_sdc $handoff_dir/${design}_func.sdc $sdc 1
    read_sdc $sdc
  }
  block {
    # routed DEF with the corner's parasitics
    read_def $handoff_dir/$design.def
    set sdc $readback_dir/block_$corner.sdc
    port_sdc $handoff_dir/${design}_func.sdc $sdc 0
    read_sdc $sdc
    read_spef $handoff_dir/${design}_$corner.spef
  }
  netlist {
    # a netlist with a whole mode's SDC and the corner's parasitics
    set mode $::env(MODE)
    read_verilog $handoff_dir/$::env(NETLIST)
    link_design $design
    puts "netlist: [llength [get_cells *]] instances"
    utl::teeStringBegin
    read_sdc $handoff_dir/${design}_$mode.sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $text]
    puts "sdc: $mode read with $warnings warnings"
    if {$warnings} { exit 1 }
    read_spef $handoff_dir/${design}_$corner.spef
    puts [format "slack: %s %s setup %.2f hold %.2f" $mode $corner [worst_slack -max] [worst_slack -min]]
    exit
  }
}

# port paths
port_paths doorbell from {db_valid db_data[*]}
port_paths completion from {cpl_valid cpl_data[*]}
port_paths grant to {gnt_valid gnt_data[*]}
port_paths apb_in from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
port_paths apb_out to {apb_prdata[*] apb_pready apb_pslverr}
port_paths reset_out from {rst_n presetn} setup [get_ports {db_ready cpl_ready gnt_valid apb_pready}]

# The model's reset checks credit the block's clock insertion, which the block's own bound at its registers
# ignores. In the top the resets are held instead to the budgets of the hand-off, at the block's pins, and the
# block's bound is read at its registers.
if {$view eq "top"} {
  set in [open $handoff_dir/${design}_${corner}_resets.sdc]
  set text [read $in]
  close $in
  set worst ""
  foreach port {rst_n presetn} {
    if {![regexp "set_max_delay -ignore_clock_latency (\[-0-9.\]+) -to \\\[get_pins \\\$\\{sqs_instance\\}/$port\\\]" \
          $text -> budget]} {
      puts "no reset budget for $port at $corner"
      exit 1
    }
    with_output_to_variable arrivals [list report_arrival -digits 3 [get_pins u_sqs/$port]]
    set late [lmap {- value} [regexp -all -inline {\) [rf] [-0-9.]+:([-0-9.]+)} $arrivals] { set value }]
    if {![llength $late]} {
      puts "no arrival at u_sqs/$port at $corner"
      exit 1
    }
    set slack [expr {$budget - [tcl::mathfunc::max {*}$late]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $port] }
  }
  lassign $worst slack port
  puts [format "path reset setup %.2f %s u_sqs/%s budget" $slack $port $port]
} else {
  port_paths reset from {rst_n presetn} setup [all_registers]
}
