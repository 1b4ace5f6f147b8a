# sqs clock tree

source flow/common.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

# placed design, both modes at both corners
set libraries [read_corner_libraries]
read_db $::env(STAGE_IN).odb
read_scenes $libraries
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# One tree for flops and macros. The tree builder gives each macro clock pin a leaf buffer of its own on the
# register tree, so the macros need no tree of their own.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew -apply_ndr none

# Find the trunk, the chain of single loads from the clock port to the first net that branches.
proc trunk_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set trunk {}
  while {1} {
    lappend trunk $net
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { return $trunk }
    set inst [[lindex $loads 0] getInst]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} { return $trunk }
    set net [$output getNet]
  }
}

# Give the trunk double width and spacing on the upper clock layers.
set doubled [concat {*}[lmap layer $trunk_ndr_layers { list $layer *2 }]]
create_ndr -name clock_trunk -width $doubled -spacing $doubled
foreach net [trunk_nets clk] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  puts "trunk net [$net getName]"
}

# Give a clock whose port still drives registers directly a buffer, because the tree builder may leave a clock of
# few registers without a tree.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set direct [lmap iterm $loads { if {[[$iterm getMTerm] getName] eq "CLK"} { set iterm } else continue }]
  if {[llength $direct]} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    puts "$port drove [llength $direct] registers directly, now through a root buffer"
  }
}

# Size the leaf buffer of each macro clock pin so that the pin leads the flops that feed the macro by close to the
# aim, within the floor and the ceiling. The tree builder balances the pins to the flops, but the macros' own
# buffers drive a light load and come out ahead. The lead falls as the buffer gets weaker, so the size is found
# by bisection. The lead is taken against the flops behind each macro input pin, averaged over the pins, as the
# layout check takes it. The ceiling leaves 5 ps under the limit for routing, which moved the leads by at most
# 3.5 ps against this estimate.
estimate_parasitics -placement
set macro_leaves {}
set feeding_of [dict create]
foreach inst [instances_of fakeregfile_128x64] {
  set feeding {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {rclk wclk} || [$iterm getNet] eq "NULL"} continue
    lappend feeding {*}[feeding_registers [$iterm getNet] 12]
  }
  dict set feeding_of $inst $feeding
  foreach pin_name {rclk wclk} {
    set net [[$inst findITerm $pin_name] getNet]
    if {[llength [$net getITerms]] != 2} {
      puts "[plain_name $inst]/$pin_name shares its leaf net, left as it is"
      continue
    }
    set driver [lindex [lmap other [$net getITerms] { if {[$other isOutputSignal]} { set other } else continue }] 0]
    lappend macro_leaves [list $inst $pin_name [get_cells [[$driver getInst] getName]]]
  }
}

# Mean late arrival of the flops behind a macro's input pins, each flop counted once for each pin it reaches.
proc macro_flop_mean {inst} {
  set feeding [dict get $::feeding_of $inst]
  set arrivals [dict create]
  foreach register [lsort -unique $feeding] {
    dict set arrivals $register [late_arrival [get_pins [$register getName]/CLK] clk slow_func]
  }
  expr {[tcl::mathop::+ {*}[lmap register $feeding { dict get $arrivals $register }]] / [llength $feeding]}
}

# Start every macro leaf at the middle size. A leaf's size changes the load on its parent, which other macro
# pins and flops share, so a pin sized while its neighbours still have the tree builder's large buffers ends up
# as much as 10 ps further ahead once they are sized.
foreach leaf $macro_leaves {
  replace_cell [lindex $leaf 2] $macro_leaf_start
}

# Size every pin, and again while a pass changes any size.
for {set pass 1} {$pass <= $macro_sizing_passes} {incr pass} {
  set changed 0
  foreach leaf $macro_leaves {
    lassign $leaf inst pin_name buffer
    set pin [get_pins [$inst getName]/$pin_name]
    set before [get_property $buffer ref_name]
    set flop_mean [macro_flop_mean $inst]
    set leads [dict create]
    set low 0
    set high [expr {[llength $macro_leaf_buffers] - 1}]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      replace_cell $buffer [lindex $macro_leaf_buffers $middle]
      dict set leads $middle [expr {$flop_mean - [late_arrival $pin clk slow_func]}]
      if {[dict get $leads $middle] <= $macro_lead_aim} { set high $middle } else { set low [expr {$middle + 1}] }
    }
    set best $low
    foreach index [list $low [expr {$low - 1}]] {
      if {$index < 0} continue
      if {![dict exists $leads $index]} {
        replace_cell $buffer [lindex $macro_leaf_buffers $index]
        dict set leads $index [expr {$flop_mean - [late_arrival $pin clk slow_func]}]
      }
      set lead [dict get $leads $index]
      if {$lead >= $macro_lead_floor && $lead <= $macro_lead_ceiling &&
          abs($lead - $macro_lead_aim) < abs([dict get $leads $best] - $macro_lead_aim)} {
        set best $index
      }
    }
    replace_cell $buffer [lindex $macro_leaf_buffers $best]
    if {[get_property $buffer ref_name] ne $before} { incr changed }
    set tried [lmap index [lsort -integer [dict keys $leads]] {
      format "%s %.1f" [regsub {_ASAP7.*} [lindex $macro_leaf_buffers $index] ""] [dict get $leads $index]
    }]
    puts [format "pass %d %s/%s: leaf buffer %s, lead %.1f ps on flops at %.1f ps (tried %s)" $pass [plain_name $inst] \
      $pin_name [lindex $macro_leaf_buffers $best] [dict get $leads $best] $flop_mean [join $tried ", "]]
  }
  puts "macro leaf sizing pass $pass: $changed of [llength $macro_leaves] sizes changed"
  if {!$changed} break
}

# Keep the sizes through the repairs that follow, and report the leads with every size in place.
foreach leaf $macro_leaves {
  lassign $leaf inst pin_name buffer
  set_dont_touch $buffer
  set lead [expr {[macro_flop_mean $inst] - [late_arrival [get_pins [$inst getName]/$pin_name] clk slow_func]}]
  puts [format "%s/%s: leaf buffer %s, lead %.1f ps" [plain_name $inst] $pin_name [get_property $buffer ref_name] $lead]
}
write_db $::env(STAGE_OUT)_tree.odb

# constraints with the tree built
set ::clock_tree_built 1
read_scenes $libraries
estimate_parasitics -placement
report_scenes $::env(STAGE_OUT).before_repair.rpt

# timing repair at both corners in both modes
repair_design
sharpen_port_paths $port_path_transition $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_overshoot -max_buffer_percent $hold_buffer_percent \
  -warn_on_max_buffer_count
global_connect

# detailed placement
detailed_placement
check_placement -verbose
require_supplies 1

estimate_parasitics -placement
report_scenes $::env(STAGE_OUT).timing.rpt
report_hold_margin $hold_margin
require_spares
save_stage $::env(STAGE_OUT)
