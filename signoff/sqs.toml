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

# figures that the specification states beyond the locked goals
[[goal]]
figure = "bench_grant_rate_two_queues_permille"
min = 1000

[[goal]]
figure = "bench_grant_rate_rate_limited_permille"
min = 1000
