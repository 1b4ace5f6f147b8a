# sqs functional ECO: router check of a spliced DEF

source flow/common.tcl
source flow/eco_route.tcl
source flow/sqs/settings.tcl
set_thread_count $threads

read_corner_libraries
read_def $::env(STAGE_IN).def

# List the nets at each marker, for the splice to take their routed wires.
set markers [route_markers $::env(STAGE_IN).drc.rpt ""]
set nets {}
foreach marker $markers { lappend nets {*}[lindex $marker 3] }
set channel [open $::env(MARKER_NETS) w]
foreach name [lsort -unique $nets] { puts $channel [string map {\\ ""} $name] }
close $channel
puts "router markers: [llength $markers] ([marker_count $markers]) on [llength [lsort -unique $nets]] nets"
