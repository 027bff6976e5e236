include = "signoff/hoolock_fme12.limits.toml"
design = "designs/hoolock_fme12.json"
patience = 3

[files]
synth = "build/hoolock_fme12/synth/hoolock_fme.v"
def = "build/hoolock_fme12/flow/final.def"
gds = "build/hoolock_fme12/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# HARDENED BLOCK
[[macro]]
name = "hoolock_lane_quad"
lef = "build/hoolock_lane_quad/views/hoolock_lane_quad.lef"
gds = "build/hoolock_lane_quad/flow/final.gds"
lib = { SS = "build/hoolock_lane_quad/views/hoolock_lane_quad_ss.lib", TT = "build/hoolock_lane_quad/views/hoolock_lane_quad_tt.lib", FF = "build/hoolock_lane_quad/views/hoolock_lane_quad_ff.lib" }
report = "build/signoff/hoolock_lane_quad/report.json"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_quad_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the test controls are held off in functional operation; the quads' scan inputs, tied low in the RTL, are driven by the top's chains in the layout and are held low for the comparison"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input goes through the two-stage synchronizer in hoolock_sync"

# PORTS OUTSIDE THE LOCKED BUDGETS
# The scan ports and the test controls carry no traffic in functional mode; they are held to the shift
# budget as a share of the functional period so that every port has a delay, driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.202]
output_ns = [0.0, 0.202]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
