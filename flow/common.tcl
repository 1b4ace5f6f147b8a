# Flow procedures

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Read the technology, both threshold flavours and the register file at the slow corner.
proc read_platform {} {
  global platform_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]] {
      read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Set wire parasitics for estimates, with M8 and M9 added for the power grid.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M6
}

# Read constraints and stop on any name that matches nothing.
proc read_constraints {file {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $file
  } else {
    read_sdc -mode $mode $file
  }
  set text [utl::teeStringEnd]
  set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $text]
  if {$missing > 0} {
    utl::error FLW 1 "$missing constraint names in $file match nothing."
  }
}

# Stop on endpoints that no constraint reaches.
proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints]} {
    utl::error FLW 2 "Unconstrained endpoints, listed above."
  }
}

# Round a length in um down to a grid given in um.
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Stop on a net that has a port's name but is not on that port, which a netlist or DEF reader would join to the
# port.
proc require_port_names {} {
  set block [ord::get_db_block]
  set wrong {}
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} { lappend wrong [$bterm getName] }
  }
  if {[llength $wrong]} {
    utl::error FLW 12 "Nets named as ports but not on them: [join $wrong {, }]."
  }
}

# Stop unless every spare cluster is whole: each cell of its own kind, locked in place and kept from repair, every
# input on the cluster's tie net and every other output open.
proc require_spares {} {
  global spare_prefix spare_columns spare_rows spare_cells spare_tie
  set block [ord::get_db_block]
  set kinds [concat [list tie $spare_tie] $spare_cells]
  set faults {}
  set count 0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set cluster [format "%s%02d_%02d" $spare_prefix $column $row]
      set low [$block findNet ${cluster}_low]
      if {$low eq "NULL" || ![$low isDoNotTouch]} {
        lappend faults "$cluster has lost its kept tie net"
        continue
      }
      foreach {kind master_name} $kinds {
        set inst [$block findInst ${cluster}_$kind]
        if {$inst eq "NULL"} {
          lappend faults "${cluster}_$kind is missing"
          continue
        }
        if {[[$inst getMaster] getName] ne $master_name} { lappend faults "${cluster}_$kind is now [[$inst getMaster] getName]" }
        if {![$inst isDoNotTouch]} { lappend faults "${cluster}_$kind is no longer kept from repair" }
        if {[$inst getPlacementStatus] ne "LOCKED"} { lappend faults "${cluster}_$kind is [$inst getPlacementStatus], not locked" }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set tied [expr {[$iterm getNet] eq $low}]
          set open [expr {[$iterm getNet] eq "NULL"}]
          if {[$mterm getIoType] eq "INPUT" ? !$tied : ($kind eq "tie" ? !$tied : !$open)} {
            lappend faults "${cluster}_$kind/[$mterm getName] is not as placed"
          }
        }
        if {$kind ne "tie"} { incr count }
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "spare fault: $fault" }
    utl::error FLW 14 "[llength $faults] faults in the spare clusters."
  }
  puts "spare cells: $count in [expr {$spare_rows * $spare_columns}] clusters, each whole, locked and kept"
}

# Write the stage's database, DEF and netlist.
proc save_stage {path} {
  require_port_names
  file mkdir [file dirname $path]
  write_db $path.odb
  write_def $path.def
  write_verilog $path.v
}

# Name of an instance without the escapes of its hierarchy.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Instances whose master has the given name.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# Ports whose names match a pattern.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} {
    utl::error FLW 6 "No port matches $pattern."
  }
  return $names
}

# Stop on a supply pin of any instance that is not on its supply net, and on grid shapes that the supply pins
# do not reach. Cells touch the rails only once they are legal, so the grid alone is checked before that.
proc require_supplies {legal} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins are not on a supply net."
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Read the technology and the libraries of both corners, and return the files of each.
proc read_corner_libraries {} {
  global platform_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  set files {}
  foreach corner {SS FF} {
    set list {}
    foreach vt {LVT SLVT} {
      lappend list {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]]
      lappend list $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach file $list { read_liberty $file }
    # The register file has a typical view only, which serves both corners.
    lappend list $lib_dir/fakeregfile_128x64.lib
    dict set files $corner $list
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  return $files
}

# Read both modes and time each at both corners. The functional mode leaves the scan enable free.
proc read_scenes {files} {
  set ::sqs_scan_free 1
  read_constraints constraints/sqs_func.sdc func
  read_constraints constraints/sqs_shift.sdc shift
  foreach mode {func shift} {
    define_scene slow_$mode -mode $mode -liberty [dict get $files SS]
    define_scene fast_$mode -mode $mode -liberty [dict get $files FF]
  }
  set_scene slow_func
}

# Report slack, limits and the worst paths of every scene into a file.
proc report_scenes {file} {
  utl::teeFileBegin $file
  report_design_area
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    puts [format "%s setup wns %.2f tns %.2f hold wns %.2f tns %.2f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_clock_latency
  report_clock_skew
  report_checks -path_delay max -scene slow_func -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scene fast_func -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay max -scene slow_shift -group_path_count 1
  report_checks -path_delay min -scene fast_shift -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}

# Registers that reach a net through logic, found backwards up to a depth.
proc feeding_registers {net depth} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {![string match ICG* [[$inst getMaster] getName]]} { lappend found $inst }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# Late arrival of a clock's rising edge at a pin in a scene, in ps.
proc late_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    utl::error FLW 11 "No arrival of $clock at [get_full_name $pin]."
  }
  return $late
}

# Nets of the port paths: forward from each input and back from each output through gates, up to the registers
# and macros. The clocks and the test ports are left out, since the timing models carry no arc of theirs. The
# resets and every net with more than 16 loads are left out too: such nets belong to the reset trees, reached
# backward from the handshake outputs, and their extra buffers put 43 ps on the reset path to cpl_ready, which has
# no slack to give.
proc port_path_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [regexp {^(clk|pclk|rst_n|presetn|scan_.*|test_mode)$} [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $found [$net getName]] || [llength [$net getITerms]] > 17} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  dict values $found
}

# Slowest transition at the loads of a net, in ps, over every scene.
proc load_transition {net} {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $slowest} { set slowest $slew }
  }
  return $slowest
}

# Larger drives of a cell in its own family and threshold flavour, weakest first, without the cells that repair
# may not use.
proc stronger_cells {master dont_use} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family drive - flavour]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${family}x(\\d+)(f?)_$flavour\$" [$other getName] -> other_drive fast]} continue
      if {$other_drive <= $drive} continue
      set barred 0
      foreach pattern $dont_use { if {[string match $pattern [$other getName]]} { set barred 1 } }
      if {!$barred} { lappend sizes [list [expr {$other_drive + ($fast eq "f" ? 0.5 : 0)}] [$other getName]] }
    }
  }
  lmap size [lsort -real -index 0 $sizes] { lindex $size 1 }
}

# Resize a driver up within its family to the first size that brings its net's load transition under a limit in
# ps, else to the size that comes nearest, and return the transition that it leaves.
proc sharpen_driver {driver net limit dont_use} {
  set cell [get_cells [$driver getName]]
  set first [[$driver getMaster] getName]
  set best [list [load_transition $net] $first]
  foreach name [stronger_cells [$driver getMaster] $dont_use] {
    replace_cell $cell $name
    set transition [load_transition $net]
    if {$transition < [lindex $best 0]} { set best [list $transition $name] }
    if {$transition <= $limit} break
  }
  if {[get_property $cell ref_name] ne [lindex $best 1]} { replace_cell $cell [lindex $best 1] }
  return [lindex $best 0]
}

# Keep the load transitions of port-path nets under a limit in ps: drivers are resized up within their family, and
# a net that no size brings under it gets a buffer ahead of its loads. The two timers' delay calculations part on
# slow input transitions, so the block's timing models follow its layout only where these stay sharp. A larger
# driver loads the net before it, so the nets are walked again while a pass changes any cell.
proc sharpen_port_paths {limit dont_use} {
  set block [ord::get_db_block]
  set nets [port_path_nets]
  set resized 0
  set buffered 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    set over 0
    set slow {}
    foreach net $nets {
      if {[load_transition $net] <= $limit} continue
      incr over
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} continue
      set before [[$driver getMaster] getName]
      set transition [sharpen_driver $driver $net $limit $dont_use]
      if {[[$driver getMaster] getName] ne $before} { incr changed }
      set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
      if {$transition > $limit && $loads > 1 && ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        lappend slow [list $net $driver]
      }
    }

    # Buffer the loads of a gate that no size of its own brings under the limit, and size the buffer the same way.
    # A buffer or inverter at its strongest is left alone, since one more stage adds nothing.
    foreach entry $slow {
      lassign $entry net driver
      set name port_slew[incr buffered]
      set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name \
        -net_name ${name}_net]
      set output [lindex [lmap iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
      sharpen_driver $buffer [$output getNet] $limit $dont_use
      lappend nets [$output getNet]
      incr changed
    }
    incr resized $changed
    puts [format "port path transitions, pass %d: %d of %d nets over %.0f ps, %d cells resized or added" $pass $over \
      [llength $nets] $limit $changed]
    if {!$changed} break
  }

  set left {}
  foreach net $nets {
    set transition [load_transition $net]
    if {$transition > $limit} { lappend left [list $transition [$net getName]] }
  }
  set left [lsort -real -decreasing -index 0 $left]
  puts [format "port path transitions: %d cells resized, %d buffers added, %d nets still over %.0f ps%s" \
    [expr {$resized - $buffered}] $buffered [llength $left] $limit \
    [expr {[llength $left] ? [format ", worst %.1f ps on %s" {*}[lindex $left 0]] : ""}]]
}

# Print each scene's worst hold slack and its endpoints under a margin in ps, with the worst of them, and return
# the count over all scenes.
proc report_hold_margin {margin} {
  set under 0
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    set ends [find_timing_paths -scene $scene -path_delay min -slack_max [expr {$margin - 0.005}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set names [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
    set text [format "hold at %s: worst %.2f ps, %d endpoints under the %.0f ps margin" $scene \
      [worst_slack -min -scene $scene] [llength $names] $margin]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      append text [format " (worst %s at %.2f ps)" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    puts $text
    incr under [llength $names]
  }
  return $under
}

# Size up the cells of the worst setup path one at a time, each to the size within its family that gives the best
# worst slack, while that slack is negative. Timing repair leaves a path across the core whose cells all sit at a
# middle size when no single change pays for itself.
proc strengthen_worst_path {dont_use} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= 0} return
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    lappend cells [get_property [get_cells -of_objects $pin] full_name]
  }
  set resized 0
  foreach name $cells {
    set worst [worst_slack -max]
    if {$worst >= 0} break
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set cell [get_cells $name]
    set best [list $worst [[$inst getMaster] getName]]
    foreach master [stronger_cells [$inst getMaster] $dont_use] {
      replace_cell $cell $master
      set slack [worst_slack -max]
      if {$slack > [lindex $best 0]} { set best [list $slack $master] }
    }
    if {[get_property $cell ref_name] ne [lindex $best 1]} { replace_cell $cell [lindex $best 1] }
    if {[lindex $best 1] ne [[$inst getMaster] getName] || [lindex $best 0] > $worst} { incr resized }
  }
  puts "worst path: [llength $cells] cells, $resized resized, worst slack now [format %.2f [worst_slack -max]]"
}
