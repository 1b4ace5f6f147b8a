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
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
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

# Write the stage's database, DEF and netlist.
proc save_stage {path} {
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
