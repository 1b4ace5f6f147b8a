# Eulytite-SQS functional mode

set core_period 1111
set apb_period 10000
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/sqs_clocks.sdc

# test controls
# Hold the test mode low, so that the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# The flow sets sqs_scan_free to leave the scan enable free, so that shift paths get hold repair and the enable
# gets a buffer tree.
if {![info exists ::sqs_scan_free] || !$::sqs_scan_free} {
  # Hold the scan enable low, because it is static in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/sqs_ports.sdc
