include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst", "bcast_*"]
input_ns = [0.060, 0.400]

[[timing.port]]
name = ["mem_rdata*"]
input_ns = [0.190, 0.290]

[[timing.port]]
name = ["chain_in*"]
input_ns = [0.020, 0.180]

[[timing.port]]
name = ["chain_out*"]
output_ns = [0.0, 0.906]

[[timing.port]]
name = ["mem_wdata*"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_out*"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.060, 0.400]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and the chains are stitched in layout"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]
