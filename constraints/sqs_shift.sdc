# Eulytite-SQS scan shift mode

set core_period 10000
set apb_period 10000
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/sqs_clocks.sdc

# test controls
# Hold the scan enable high, because the chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high, so that the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/sqs_ports.sdc
