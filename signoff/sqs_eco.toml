include = "signoff/sqs.limits.toml"
name = "sqs_eco"
design = "build/eco_src/design.json"

[files]
synth = "build/eco_synth/sqs.v"
def = "build/eco_final/sqs.def"
gds = "build/eco_final/sqs.gds"

# The ECO starts from the final database of release 2.1 and changes metal only: spare cells placed for it take
# the slot time hold, and the wheel's advance moves to their output.
[frozen]
start = "build/final/sqs.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: every cell, fill included, keeps its master and place, and the clock tree, pins and outline stay; the spare cells that the change takes had their inputs tied and are now connected"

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
modes = ["func"]
reason = "the core reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first", "u_apb_reset_sync.second"]
modes = ["func"]
reason = "the APB reset is released through its two-flop synchronizer"

# The assertion of either reset reaches no register but its synchronizer's flops in functional mode: the
# synchronizer's output is its second flop ORed with test_mode AND the reset input, which test_mode held low
# cuts, and the handshake outputs that the reset inputs cut directly are outputs, not registers.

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

