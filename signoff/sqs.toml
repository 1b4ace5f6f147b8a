include = "signoff/sqs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sqs.v"
def = "build/final/sqs.def"
gds = "build/final/sqs.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqs_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The directed cases as a second bench of the same block, for the mutant and coverage checks: they catch faults of
# the charge ages, the park and release arbiters and the wheel that the main bench's traffic does not reach.
[[extra_bench]]
top = "sqs_cases_tb"
files = ["tb/sqs_cases_tb.sv"]
plusargs = ["+case=wrap_cadence,park_round_robin,link_before_drain,charge_order,charge_burst,charge_own_count,doorbell_wait,long_park_hold,paired_appends",
  "+case=rate_limited_pair +seed=1"]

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

# clock-domain crossings
# reset assertions, which enter at the second synchronizer flop's asynchronous clear
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset_sync.second"]
modes = ["func"]
reason = "assertion of rst_n at the second synchronizer flop's asynchronous clear: the flop's output falls at once and reaches the synchronous resets of the core registers and the enables of the clock gates that open in reset without a clock. Every register reached is entering reset, which is safe only while rst_n stays low for at least 32 clk cycles and four pclk cycles, so that a register that misses the first edge is reset at a later one. The release is the reset entry's below, since the flop takes its input from the first flop"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_reset_sync.second"]
modes = ["func"]
reason = "assertion of presetn at the second synchronizer flop's asynchronous clear: the flop's output falls at once and reaches the synchronous resets of the APB-side registers without a clock. Every register reached is entering reset, which is safe only while presetn stays low for at least four pclk cycles, so that a register that misses the first edge is reset at a later one. The release is the reset entry's below, since the flop takes its input from the first flop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
modes = ["func"]
reason = "the core reset is released through its two-flop synchronizer, whose first flop takes it here and whose second flop the entry above names"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first"]
modes = ["func"]
reason = "the APB reset is released through its two-flop synchronizer, whose first flop takes it here and whose second flop the entry above names"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_regs.ack", "u_init_seq.core_ready"]
reason = "request and acknowledge of the four-phase APB handshake, and the core's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "held by the APB side while the request is high, and taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ack_rdata", "u_apb_regs.ack_error"]
reason = "held by the core side while the acknowledge is high, and taken by the APB side only after the synchronized acknowledge"

# structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 and 30, so writes ignore them"

