include = "signoff/yacuiba_iou.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/yacuiba_iou.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yacuiba_iou.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement"

# PORT BUDGETS OF THE PROJECT
# Scan ports carry no data in functional mode and half a period of their own clock in shift mode.
# Shift mode keeps the functional budgets on every other port.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ingress*_valid", "ingress*_data*", "ingress*_be*", "ingress*_hdr*"]
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "ingress*_ready"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "slice*_req_*"
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["slice*_ack_*", "slice*_credit"]
modes = ["shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_first", "u_ring_reset.u_second"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_config.access_acknowledge", "u_config.core_ready"]
reason = "request and acknowledge of the ring access handshake, and the core's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "held by the ring node while its request is up; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_read_data", "u_config.access_status"]
reason = "held by the core while its acknowledge is up; the ring node loads them only on the synchronized acknowledge"

# FAULTS OF THE PRODUCT RULES
# Each is planted in the final database of sign-off's copy, and the rule report must fail on it
# with a line of its own: a verdict that passes on the clean database, or the planted wire
# itself, which leads the trunk list as its longest shape.

[[fault]]
name = "padding_violation"
build = "make plant-rule-fault RULE_FAULT=padding FAULT_DB=build/flow/6_final.odb"
command = "make rule-report"
says = "FAIL  padding violations: 1 ("
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "reserved_track_shape"
build = "make plant-rule-fault RULE_FAULT=reserved_track FAULT_DB=build/flow/6_final.odb"
command = "make rule-report"
says = "FAIL  shapes on a reserved track: 1 of"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "trunk_wire_on_m4"
build = "make plant-rule-fault RULE_FAULT=trunk_m4 FAULT_DB=build/flow/6_final.odb"
command = "make rule-report"
says = "clk M4 (59.988 59.988) (160.012 60.012)"
needs = ["build/flow/6_final.odb"]

# COMMITTED VIEWS
# make views writes them from the final database, and make views-commit copies them here.

[[rebuilt]]
committed = "views/yacuiba_iou.lef"
built = "build/flow/views/yacuiba_iou.lef"

[[rebuilt]]
committed = "views/yacuiba_iou_*.lib"
built = "build/flow/views/yacuiba_iou_*.lib"
