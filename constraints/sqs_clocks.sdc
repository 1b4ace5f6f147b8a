# Eulytite-SQS clocks

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]

# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical timing view, so its own delays carry twice the common derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Propagate the clocks once the tree is built, so that port budgets and slack follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clk and pclk crossing
# The APB request and acknowledge cross through two-flop synchronizers, and the held address and data are read only
# after the synchronized request. Every path between the clocks is bounded to one core period, so that the held word
# settles before the request can be seen. Hold has no meaning between unrelated clocks and is dropped.

# Bound the core to APB crossing to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# Bound the APB to core crossing to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from clk to pclk, which are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from pclk to clk, which are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
