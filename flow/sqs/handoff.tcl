# sqs hand-off views

source flow/common.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

set out_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
file mkdir $out_dir

# Read the technology and the cells, with the libraries of one corner or of both.
proc read_corner {corner} {
  global platform_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]] {
      read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The register file has a typical view only, which serves every corner.
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Copy an SDC without the lines that a filter matches, and with a title of its own.
proc filter_sdc {from to title drop} {
  set in [open $from]
  set text [read $in]
  close $in
  set out [open $to w]
  puts $out "# $title"
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^#} $line] || ($drop ne "" && [regexp $drop $line])} continue
    # Drop the library name of a driving cell, so that the cell is taken from the corner that is loaded.
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    puts $out $line
  }
  close $out
}

if {$corner eq ""} {
  # layout views and constraints, from one session with both corners
  set libraries [read_corner_libraries]
  read_db $::env(STAGE_IN).odb
  write_db $out_dir/$design.odb
  write_def $out_dir/$design.def
  write_verilog -remove_cells $filler_cells $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/$design.pg.v

  # Block every routing layer over the die, and leave the power layers to the supply pins alone. Signal routing stops
  # below them, so the top can route across the block between the straps.
  set top_signal [lindex [split $signal_layers -] end]
  foreach layer $power_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]} {
      utl::error FLW 40 "Power layer $layer is not above the signal layers $signal_layers."
    }
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.full.lef
  set in [open $out_dir/$design.full.lef]
  set lines [split [read $in] \n]
  close $in
  set out [open $out_dir/$design.lef w]
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer in $power_layers}] }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
    if {!$skip} { puts $out $line }
  }
  close $out
  file delete $out_dir/$design.full.lef

  # constraints of both modes, with the clock tree's reference pins resolved
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_constraints constraints/${design}_$mode.sdc $mode
  }
  foreach mode {func shift} {
    define_scene slow_$mode -mode $mode -liberty [dict get $libraries SS]
    define_scene fast_$mode -mode $mode -liberty [dict get $libraries FF]
  }
  foreach mode {func shift} {
    write_sdc -mode $mode -digits 4 $out_dir/$mode.raw.sdc
    filter_sdc $out_dir/$mode.raw.sdc $out_dir/${design}_$mode.sdc \
      "$design $mode mode, written from constraints/${design}_$mode.sdc, where each exception has its reason" ""
    file delete $out_dir/$mode.raw.sdc
  }
  puts "wrote the layout views and constraints of $design to $out_dir"
  exit
}

# timing views of one corner, from the database and the functional constraints alone
read_corner $corner
read_db $out_dir/$design.odb

# Leave the input drivers out of the model, so that no arc can carry a driver's delay.
set model_sdc $out_dir/${design}_func_$corner.model.sdc
filter_sdc $out_dir/${design}_func.sdc $model_sdc "$design functional mode for the $corner timing model" {^set_driving_cell }
read_constraints $model_sdc

# Stop if the session holds more than this corner's cells or the model's constraints still name a driving cell,
# because the model writer would put the slow clock-to-output or the clock port's driver into every arc.
if {[llength [get_lib_cells */BUFx2_ASAP7_75t_L]] != 1} {
  utl::error FLW 43 "The $corner timing view must be written with one corner's libraries alone."
}
set in [open $model_sdc]
set model_text [read $in]
close $in
if {[regexp -line {^\s*set_driving_cell} $model_text]} {
  utl::error FLW 44 "The constraints of the $corner timing model still set a driving cell."
}

# Extract with the platform's rules. The first pass stops on metal that the router left touching another net, and
# gives the count, and the second keeps those shapes in the parasitics.
set faults 0
utl::teeStringBegin
set failed [catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {![regexp {(\d+) faults of the layout} $text -> faults]} {
    utl::error FLW 41 "Extraction failed: $message"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
}
puts "extraction faults: $faults nets touch metal of another net"
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

puts [format "%s func setup wns %.2f hold wns %.2f" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $out_dir/${design}_$corner.lib
file delete $model_sdc

# Write the reset budgets for the top. The block bounds each reset from its port to its registers by a maximum
# delay with the clock latency ignored, which a setup arc of the model can't carry, because the arc credits the
# clock insertion. The budget is the part of that bound the block leaves to the path outside, the bound less the
# block's own worst delay from its pin, so each reset is given an input delay of 0 from the clock edge, without a
# reference pin.
set budgets $out_dir/${design}_${corner}_resets.sdc
set out [open $budgets w]
puts $out "# $design reset budgets at $corner, for the top: set sqs_instance to the block's instance first"
foreach port {rst_n presetn} clock {clk pclk} {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  set path [lindex [find_timing_paths -from [get_ports $port] -to [all_registers] -path_delay max -group_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 42 "No timed path from $port to bound its budget."
  }
  set budget [expr {[get_property $path required] - [get_property $path arrival]}]
  puts $out [format "set_max_delay -ignore_clock_latency %.2f -to \[get_pins \$\{sqs_instance\}/%s\]" $budget $port]
  puts [format "%s reset budget %s: %.2f ps to the pin, the block's own delay %.2f ps" $corner $port $budget \
    [get_property $path arrival]]
}
close $out
puts "wrote the $corner timing views of $design to $out_dir"
