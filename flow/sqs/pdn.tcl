# sqs power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M8 and M9 mesh as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $power_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Join M5 to the M8 mesh by via stacks, because M6 and M8 both run east to west and never cross. The cuts of the
# stacks are spaced wider than the via generator does, which breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
# Space the M8 to M9 cuts wider than the via generator does, which breaks the V8 spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register files, M5 straps over their M4 rails
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen
