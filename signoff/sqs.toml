include = "signoff/sqs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sqs.v"
def = "build/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/sqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqs_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports, which the locked limits leave to the project: 40% of the period at each end
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# link budgets in shift mode, the same as in functional mode
[[timing.port]]
name = "db_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "gnt_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# figures that the specification states beyond the locked goals
[[goal]]
figure = "bench_grant_rate_two_queues_permille"
min = 1000

[[goal]]
figure = "bench_grant_rate_rate_limited_permille"
min = 1000
