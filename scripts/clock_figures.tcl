# Clock insertion, skew and macro offset

# Run in openroad: DEF, CORNER (SS or FF), PARASITICS (placement, extract or a SPEF file), and optionally
# INSERTION_LIMIT, SKEW_LIMIT and MACRO_LEAD_LIMIT in ps, which default to the specification's.
set def_file $::env(DEF)
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set macro_lead_limit [expr {[info exists ::env(MACRO_LEAD_LIMIT)] ? $::env(MACRO_LEAD_LIMIT) : 15.0}]
set failures 0

proc result {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr failures }
}

# layout and libraries of one corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
puts "reading $def_file at $corner"
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64} {
  read_lef $platform_dir/lef/$lef.lef
}
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]] {
    read_liberty $file
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $def_file

# functional constraints with the tree built
set clock_tree_built 1
read_sdc constraints/sqs_func.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M6
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  extract {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  }
  default { read_spef $parasitics }
}
puts "parasitics: $parasitics"

# Late and early arrival of the rising edge at a clock pin, in ps.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  list $late $early
}

# Sink group of a register or macro clock pin.
proc sink_group {name} {
  if {[regexp {^g_leaf\[\d+\]\.u_ready_map\.u_leaf_ram\.} $name]} { return "macros: ready leaves" }
  if {[regexp {^g_bank\[\d+\]\.u_queue_bank\.u_flags_ram\.} $name]} { return "macros: flags banks" }
  if {[regexp {^g_bank\[\d+\]\.u_queue_bank\.u_links_ram\.} $name]} { return "macros: links banks" }
  if {[regexp {^u_timing_wheel\.u_(heads|tails)_ram\.} $name]} { return "macros: wheel" }
  if {[regexp {^([A-Za-z_0-9]+)(\[\d+\])?\.} $name -> unit]} { return "flops: $unit" }
  return "flops: top"
}

# sinks of each clock
set late [dict create]
set early [dict create]
set group_of [dict create]
set clock_of [dict create]
foreach clock {clk pclk} {
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set name [get_full_name $pin]
    lassign [arrival $pin $clock] pin_late pin_early
    dict set late $name $pin_late
    dict set early $name $pin_early
    dict set group_of $name [sink_group [get_full_name $cell]]
    dict set clock_of $name $clock
    incr count
  }
  if {$clock eq "clk"} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"] {
      set name [get_full_name $pin]
      if {[dict exists $late $name]} continue
      lassign [arrival $pin $clock] pin_late pin_early
      dict set late $name $pin_late
      dict set early $name $pin_early
      dict set group_of $name [sink_group [get_full_name [get_cells -of_objects $pin]]]
      dict set clock_of $name $clock
      incr count
    }
  }
  puts "$clock: $count sinks"
  if {$count == 0} { result 0 "$clock has no sinks" }
}

# insertion by group
puts [format "%-28s %6s %9s %9s %9s" group sinks early_min late_mean late_max]
set groups {}
dict for {name group} $group_of { dict lappend groups $group $name }
foreach group [lsort [dict keys $groups]] {
  set names [dict get $groups $group]
  set lates [lmap name $names { dict get $late $name }]
  set earlies [lmap name $names { dict get $early $name }]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  puts [format "%-28s %6d %9.1f %9.1f %9.1f" $group [llength $names] \
    [tcl::mathfunc::min {*}$earlies] $mean [tcl::mathfunc::max {*}$lates]]
}

# insertion and skew of each clock
foreach clock {clk pclk} {
  set names [lmap {name owner} $clock_of { if {$owner eq $clock} { set name } else continue }]
  if {![llength $names]} continue
  set lates [lmap name $names { dict get $late $name }]
  set highest [tcl::mathfunc::max {*}$lates]
  set lowest [tcl::mathfunc::min {*}$lates]
  set worst [lindex $names [lsearch -exact -real $lates $highest]]
  result [expr {$highest <= $insertion_limit}] [format "%s insertion at %s: %.1f ps at most (%s), limit %.0f ps" \
    $clock $corner $highest $worst $insertion_limit]
  result [expr {$highest - $lowest <= $skew_limit}] [format "%s skew at %s: %.1f ps (late arrivals %.1f to %.1f), limit %.0f ps" \
    $clock $corner [expr {$highest - $lowest}] $lowest $highest $skew_limit]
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

# Macro clock pins against the mean of the flops that feed the macro's inputs. A positive lead is a macro clocked
# ahead of its flops.
set worst_lead -1e9
set worst_macro ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set macro_name [string map {\\ ""} [$inst getName]]
  set feeding {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {rclk wclk} || [$iterm getNet] eq "NULL"} continue
    foreach register [feeding_registers [$iterm getNet] 12] {
      set name [string map {\\ ""} [$register getName]]/CLK
      if {[dict exists $late $name]} { lappend feeding [dict get $late $name] }
    }
  }
  if {![llength $feeding]} {
    result 0 "$macro_name is fed by no timed flop"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding]}]
  foreach pin_name {rclk wclk} {
    set name $macro_name/$pin_name
    set lead [expr {$mean - [dict get $late $name]}]
    puts [format "macro %s: %.1f ps, fed by flops at %.1f ps mean (%d pins), lead %.1f ps" $name \
      [dict get $late $name] $mean [llength $feeding] $lead]
    if {$lead > $worst_lead} { set worst_lead $lead; set worst_macro $name }
  }
}
result [expr {$worst_lead <= $macro_lead_limit}] [format "macro lead at %s: %.1f ps at most (%s), limit %.0f ps" \
  $corner $worst_lead $worst_macro $macro_lead_limit]

puts [expr {$failures ? "$failures clock checks failed at $corner" : "all clock checks passed at $corner"}]
exit [expr {$failures ? 1 : 0}]
