include = "signoff/hoolock_lane_quad.limits.toml"
design = "designs/hoolock_lane_quad.json"
patience = 3

[files]
synth = "build/hoolock_lane_quad/synth/hoolock_lane_quad.v"
def = "build/hoolock_lane_quad/flow/final.def"
gds = "build/hoolock_lane_quad/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad_shift.sdc"]

# MACROS
# The SRAMs stand in the rest of the design, around the quad, where the bench runs it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the scan enable is held off in functional operation"

# PORT BUDGETS
# The boundary budgets are derived in the specification's section on the twelve-channel build. Every input is
# registered inside the quad and every output leaves from a flop.
[[timing.port]]
name = "beat_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "patch*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cur*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "best*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "param*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.202]
output_ns = [0.0, 0.202]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
