include = ["signoff/vmm.limits.toml", "signoff/vmm_power.toml"]
design = "design.json"

[files]
synth = "build/vmm/synth.v"
odb = "build/vmm/trimmed.odb"
gds = "build/vmm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmm_shift.sdc"]

[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["issue_valid", "issue_op*", "wb_ready"]
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["opnd_valid", "opnd_data*"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["issue_ready", "opnd_ready", "wb_valid", "wb_data*"]
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "vmm_lane"
lef = "build/lane/vmm_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/vmm_lane_slow.lib", typical = "build/lane/vmm_lane_typical.lib", fast = "build/lane/vmm_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and the chains are stitched in layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by two flip-flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_req_reg"]
reason = "configuration request from ring_clk into a two-flip-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.xfer_ack_reg"]
reason = "acknowledge from clk into a two-flip-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_data*"]
reason = "transfer register, held while the request is open and taken on clk after the synchronized request"
