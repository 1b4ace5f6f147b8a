# Eulytite-SQS limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# The requirement counts 2.5 mW per SRAM at 900 MHz. The check adds it to each register file's own Liberty
# power, which keeps the drop analysis on the safe side of that estimate.
[power]
macro_mw.fakeregfile_128x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, both directions of each link
[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput and latency from the testbench workload
[[goal]]
figure = "bench_grant_rate_two_classes_permille"
min = 1000

[[goal]]
figure = "bench_grant_rate_one_class_permille"
min = 500

[[goal]]
figure = "bench_idle_doorbell_to_grant_cycles"
max = 12

# the same rates with one backlogged queue in each active class
[[goal]]
figure = "bench_grant_rate_two_queues_permille"
min = 1000

[[goal]]
figure = "bench_grant_rate_one_queue_permille"
min = 500

# two active classes whose queues are all rate limited, at the worst pair of classes
[[goal]]
figure = "bench_grant_rate_rate_limited_permille"
min = 1000

# outline at RTL freeze: 1.6:1, cells at scan size and macros at 53% of the core (about 34,050 um2 on the
# 72,154-cell netlist of the several-grants freeze), with room for the netlist to grow by about 2,500 cells
[[goal]]
figure = "die_area_um2"
max = 35000
