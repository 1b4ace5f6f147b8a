# Static IR drop

# Run in the layout tool: DB (a saved database), POWER (a table of instance, cell and power columns with total_w
# last, as the sign-off run's power/instances.tsv), OUT (a folder), and optionally SUPPLY in volts and LIMIT in
# percent of it.
set db_file $::env(DB)
set power_file $::env(POWER)
set out_dir $::env(OUT)
set supply [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 0.7}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 3.0}]
set failures 0

proc result {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr failures }
}

# layout and libraries at the typical corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach file [list $db_file $power_file] {
  if {![file readable $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
puts "reading $db_file"
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz]] {
    read_liberty $file
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $db_file

# Give M8 and M9 the extraction rules' resistance, since the platform gives them none.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Set every instance's power from the table.
set block [ord::get_db_block]
set file [open $power_file]
set header [split [gets $file] "\t"]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
  puts "FAIL $power_file has no instance and total_w columns"
  exit 1
}
set rows 0
set total 0.0
set unknown {}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set power [lindex $fields end]
  if {[$block findInst $name] eq "NULL" || ![string is double -strict $power]} {
    lappend unknown $name
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr rows
}
close $file
set instances [llength [$block getInsts]]
result [expr {$rows == $instances && [llength $unknown] == 0}] \
  [format "powers of %d of %d instances, %.2f mW, %d rows unmatched %s" $rows $instances [expr {$total * 1e3}] \
    [llength $unknown] [lrange $unknown 0 2]]

# Feed each net over its pins on the top layer, and report the worst pin.
file mkdir $out_dir
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $out_dir/$net.voltage.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  set csv [open $voltages]
  gets $csv
  set worst -1.0
  while {[gets $csv line] >= 0} {
    lassign [split $line ","] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $csv
  if {$worst < 0} {
    puts "FAIL $net: no pin voltages in $voltages"
    incr failures
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  result [expr {$percent <= $limit}] [format "%s drop %.2f%% (%.1f mV) at %s, limit %.1f%%" $net $percent \
    [expr {$worst * 1e3}] [string map {\\ {}} $place] $limit]
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
