# sqs synthesis

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# slow corner libraries, LVT first so that flops and buffers default to it, the register file last
foreach vt {LVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Bar every flop without a scan twin, so that plain flops map to DFFHQN and swap to SDFH after the floorplan.
# The flop with an asynchronous clear stays for the reset synchronizers, which are not scanned.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read sources
set files [lsearch -all -inline -not [split [string trim [read [open $env(SYNTH_FILES)]]] \n] {}]
set options {}
foreach param $env(SYNTH_PARAMS) { lappend options -parameter $param }
read_rtl -top $top {*}$options {*}$files

# Keep the named units apart when only their cells are counted.
if {[info exists env(SYNTH_UNITS)]} {
  set_keep_hierarchy {*}$env(SYNTH_UNITS)
}
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# keep clock gate cells, also those that are always enabled
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v

report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
