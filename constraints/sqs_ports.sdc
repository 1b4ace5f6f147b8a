# Eulytite-SQS port constraints

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# doorbell
set doorbell_in [get_ports {db_valid db_data[*]}]
set doorbell_out [get_ports db_ready]
set_input_delay {*}$core_clock -max 450 $doorbell_in
set_input_delay {*}$core_clock -min 0 $doorbell_in
set_output_delay {*}$core_clock -max 450 $doorbell_out
set_output_delay {*}$core_clock -min 0 $doorbell_out

# completion
set completion_in [get_ports {cpl_valid cpl_data[*]}]
set completion_out [get_ports cpl_ready]
set_input_delay {*}$core_clock -max 610 $completion_in
set_input_delay {*}$core_clock -min 0 $completion_in
set_output_delay {*}$core_clock -max 610 $completion_out
set_output_delay {*}$core_clock -min 0 $completion_out

# grant
set grant_in [get_ports gnt_ready]
set grant_out [get_ports {gnt_valid gnt_data[*]}]
set_input_delay {*}$core_clock -max 450 $grant_in
set_input_delay {*}$core_clock -min 0 $grant_in
set_output_delay {*}$core_clock -max 450 $grant_out
set_output_delay {*}$core_clock -min 0 $grant_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 5000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# scan chains
# Chains 0 to 7 shift on clk and chain 8 on pclk, with 40% of the period for the tester at each end. The chains
# carry nothing in functional mode, where the same budgets keep their ends constrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# test controls, static in both modes and timed where the flow leaves them free
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $core_scan_budget $test_in
set_input_delay {*}$core_clock -min 0 $test_in

# resets
# Both resets assert asynchronously and release through a synchronizer, so only the synchronizer clear pins see
# them in functional mode, and the handshake outputs that the reset inputs cut directly. They are timed from their
# own clock and bounded below.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
# Bound the asynchronous core reset to one core period at every pin it reaches, the output budgets included.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Drop removal and hold on the core reset, whose release is asynchronous to clk.
set_false_path -hold -from [get_ports rst_n]
# Bound the asynchronous APB reset to one core period at every pin it reaches.
set_max_delay -ignore_clock_latency $core_period -from [get_ports presetn]
# Bound it to apb_pready by one APB period instead, because that output's budget of half an APB period is longer
# than a core period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [get_ports apb_pready]
# Drop removal and hold on the APB reset, whose release is asynchronous to pclk.
set_false_path -hold -from [get_ports presetn]
