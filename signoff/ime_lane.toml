include = "signoff/ime_lane.limits.toml"
design = "designs/ime_lane.json"

[files]
synth = "build/lane/synth/ime_lane.v"
def = "build/lane/11_final.def"
gds = "build/lane/ime_lane.gds"

# Lane port budgets, derived in the flow guide (Port budgets)
# begin of the port budgets, written by scripts/port_budgets.py from runs/port_needs.csv
[[timing.port]]
name = ["job_*", "hash_*", "cfg_*"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pad_*", "part_*"]
output_ns = [0.0, 0.4]
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 7.02]
output_ns = [0.0, 7.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The scan enable spreads from one west pin over the whole top before it reaches a lane.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 6.95]
driver = "BUFx4_ASAP7_75t_R"
# end of the port budgets

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/ime_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement"

# The top's SRAMs, which the bench around the lane needs
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The key SRAM's power for IR is the specification's estimate for a 256x128 macro.
[power]
macro_mw.fakeram_256x128 = 2.5
