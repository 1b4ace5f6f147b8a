include = "signoff/sqs.limits.toml"
name = "sqs_eco"
design = "build/eco_src/design.json"

[files]
synth = "build/eco_synth/sqs.v"
def = "build/eco_final/sqs.def"
gds = "build/eco_final/sqs.gds"

# The ECO starts from the routed database of release 1.1. It gives each queued charge its own age counter and
# changes the next state of the charge age counters.
[frozen]
start = "build/final/sqs.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "_084658_", "_091104_", "_091756_", "_091758_", "_095126_", "_095686_", "_095688_", "_095692_",
  "_096650_", "_096654_", "_096656_", "_106146_", "_127180_", "_127181_", "_127182_", "_127204_",
  "_128898_", "_128899_", "_128900_", "_130243_", "_130244_", "_130245_", "_130246_", "_130493_",
  "_130494_", "_130495_", "_130496_", "_130500_", "_130501_", "_130502_", "_130503_", "_131576_",
  "_131577_", "_131578_", "_131579_", "_132235_", "_132246_", "_132560_", "_132561_", "_132562_",
  "_134442_", "_134443_", "_134444_", "_134481_", "_134482_",
  "u_cpl_ingress.queue_age*",
]
reason = "the charge age ECO removes the 45 gates that fed only the old next state of the changed charge age bits, and adds 120 age registers (u_cpl_ingress.queue_age*), each a new sink on a leaf of the existing clock tree; the gates that it adds (eco_cell_*) and its hold buffers are placed in free sites and change none of the kept items"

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "reset assertion: the synchronizer's output falls with rst_n and reaches the synchronous resets of the core registers without a clock; every register is entering reset and rst_n stays low for at least 32 cycles, so a register that samples the edge late settles one edge later, and only the release, which is synchronized, must be clean"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func"]
reason = "reset assertion: the APB synchronizer's output falls with presetn and reaches the synchronous resets of the APB-side registers, and cuts apb_pready, without a clock; every such register is entering reset and presetn stays low for at least four pclk cycles, so a register that samples the edge late settles one edge later, and only the release, which is synchronized, must be clean"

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

