# Scan insertion by database edits

# Swap every plain rising-edge flop for its scan twin, with the scan enable on scan_en. Scan data pins stay open
# until the chains are stitched by location.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "$count flops swapped to scan flops"
  return $count
}

# Port or register clock that reaches a clock pin, traced back through clock gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Whether a register's data input is reached, through up to four gates, from a register of another clock.
proc receives_crossing {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 5 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[clock_source $clock_pin] ne $domain} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# The one register whose data input a register's output feeds, straight or through up to two gates of one load
# each, as a reset gate in front of a synchronizer's second stage; else nothing.
proc only_register_behind {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set level 0} {$level < 3} {incr level} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[$next findITerm CLK] ne "NULL"} {
      if {[[$load getMTerm] getName] eq "D"} { return $next }
      return ""
    }
    set outputs [lmap iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} { return "" }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# Order units bottom to top on the left half of a stripe and top to bottom on its right half, so that a chain
# starts and ends at the south edge.
proc serpentine {units} {
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  concat $up $down
}

# Cut a list of units into parts of nearly equal flop counts.
proc split_units {units parts} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 0]] }
  set result {}
  set current {}
  set count 0
  set part 0
  foreach unit $units {
    lappend current $unit
    incr count [llength [lindex $unit 0]]
    if {$part < $parts - 1 && $count >= round(double($total) * ($part + 1) / $parts)} {
      lappend result $current
      set current {}
      incr part
    }
  }
  lappend result $current
  return $result
}

# Stitch the scan flops into chains by location: the core clock's flops into balanced chains, the APB clock's
# into the last one. A synchronizer's first stage is kept right ahead of its second stage, so that no chain ends
# on it and its output reaches nothing else.
proc stitch_scan_chains {core_chains core_clock apb_clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }

  # clock domains
  set domain [dict create]
  foreach inst $flops {
    dict set domain $inst [clock_source [$inst findITerm CLK]]
  }

  # Registers that receive a crossing. Such a register whose output feeds only the data input of one other
  # register is a synchronizer's first stage, and that register its second stage.
  set receiver [dict create]
  set second_of [dict create]
  set is_second [dict create]
  foreach inst $flops {
    if {![receives_crossing $inst [dict get $domain $inst]]} continue
    dict set receiver $inst 1
    set second [only_register_behind $inst]
    if {$second ne ""} {
      dict set second_of $inst $second
      dict set is_second $second 1
    }
  }

  puts "[dict size $receiver] scan flops receive a crossing, [dict size $second_of] of them synchronizer first stages"

  # units of one flop, or a first stage with its second stage, at the first flop's place
  set core_units {}
  set apb_units {}
  foreach inst $flops {
    if {[dict exists $is_second $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lassign [$inst getLocation] x y
    set unit [list $members [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    switch -- [dict get $domain $inst] \
      $core_clock { lappend core_units $unit } \
      $apb_clock { lappend apb_units $unit } \
      default { utl::error FLW 10 "Scan flop [plain_name $inst] has no clock from $core_clock or $apb_clock." }
  }

  # stripes from west to east, each a serpentine
  set stripes [split_units [lsort -real -index 1 $core_units] $core_chains]
  set chains [lmap stripe $stripes { serpentine $stripe }]
  lappend chains [serpentine $apb_units]

  # connect, moving the last unit that receives no crossing to the end of its chain
  set index 0
  foreach chain $chains {
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
      if {![dict exists $receiver [lindex $chain $last 0 end]]} break
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set members [concat {*}[lmap unit $chain { lindex $unit 0 }]]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $previous

    # Remove the constant that synthesis put on the port, a tie cell or a buffer behind one. A net kept under the
    # port's name reads as the port in any reader that matches nets to ports by name, so rename one that stays.
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set iterms [$tie_net getITerms]
      set tie [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
      if {$tie ne "" && [[lindex $iterms 0] isOutputSignal] && [regexp {^(TIE|BUF)} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      } else {
        $tie_net rename "scan_out_${index}_constant"
      }
    }
    puts "scan chain $index: [llength $members] flops"
    incr index
  }
}
