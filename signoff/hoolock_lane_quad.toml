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

# UNREAD INPUTS
# The lanes read the forward fields' patches (patch0, patch1) at columns 2 to 5 only, except in the middle row,
# and never read bit 27 of their parameter words. The quad keeps the lane's whole port, so these pins have no
# load inside it.
[[allow]]
what = "unread_input"
names = [
    "param[27]", "param[97]", "param[167]", "param[237]", "patch0[0]", "patch0[1]", "patch0[2]", "patch0[3]",
    "patch0[4]", "patch0[5]", "patch0[6]", "patch0[7]", "patch0[8]", "patch0[9]", "patch0[10]", "patch0[11]",
    "patch0[12]", "patch0[13]", "patch0[14]", "patch0[15]", "patch0[48]", "patch0[49]", "patch0[50]", "patch0[51]",
    "patch0[52]", "patch0[53]", "patch0[54]", "patch0[55]", "patch0[56]", "patch0[57]", "patch0[58]", "patch0[59]",
    "patch0[60]", "patch0[61]", "patch0[62]", "patch0[63]", "patch0[64]", "patch0[65]", "patch0[66]", "patch0[67]",
    "patch0[68]", "patch0[69]", "patch0[70]", "patch0[71]", "patch0[72]", "patch0[73]", "patch0[74]", "patch0[75]",
    "patch0[76]", "patch0[77]", "patch0[78]", "patch0[79]", "patch0[112]", "patch0[113]", "patch0[114]", "patch0[115]",
    "patch0[116]", "patch0[117]", "patch0[118]", "patch0[119]", "patch0[120]", "patch0[121]", "patch0[122]", "patch0[123]",
    "patch0[124]", "patch0[125]", "patch0[126]", "patch0[127]", "patch0[192]", "patch0[193]", "patch0[194]", "patch0[195]",
    "patch0[196]", "patch0[197]", "patch0[198]", "patch0[199]", "patch0[200]", "patch0[201]", "patch0[202]", "patch0[203]",
    "patch0[204]", "patch0[205]", "patch0[206]", "patch0[207]", "patch0[240]", "patch0[241]", "patch0[242]", "patch0[243]",
    "patch0[244]", "patch0[245]", "patch0[246]", "patch0[247]", "patch0[248]", "patch0[249]", "patch0[250]", "patch0[251]",
    "patch0[252]", "patch0[253]", "patch0[254]", "patch0[255]", "patch0[256]", "patch0[257]", "patch0[258]", "patch0[259]",
    "patch0[260]", "patch0[261]", "patch0[262]", "patch0[263]", "patch0[264]", "patch0[265]", "patch0[266]", "patch0[267]",
    "patch0[268]", "patch0[269]", "patch0[270]", "patch0[271]", "patch0[304]", "patch0[305]", "patch0[306]", "patch0[307]",
    "patch0[308]", "patch0[309]", "patch0[310]", "patch0[311]", "patch0[312]", "patch0[313]", "patch0[314]", "patch0[315]",
    "patch0[316]", "patch0[317]", "patch0[318]", "patch0[319]", "patch1[0]", "patch1[1]", "patch1[2]", "patch1[3]",
    "patch1[4]", "patch1[5]", "patch1[6]", "patch1[7]", "patch1[8]", "patch1[9]", "patch1[10]", "patch1[11]",
    "patch1[12]", "patch1[13]", "patch1[14]", "patch1[15]", "patch1[48]", "patch1[49]", "patch1[50]", "patch1[51]",
    "patch1[52]", "patch1[53]", "patch1[54]", "patch1[55]", "patch1[56]", "patch1[57]", "patch1[58]", "patch1[59]",
    "patch1[60]", "patch1[61]", "patch1[62]", "patch1[63]", "patch1[64]", "patch1[65]", "patch1[66]", "patch1[67]",
    "patch1[68]", "patch1[69]", "patch1[70]", "patch1[71]", "patch1[72]", "patch1[73]", "patch1[74]", "patch1[75]",
    "patch1[76]", "patch1[77]", "patch1[78]", "patch1[79]", "patch1[112]", "patch1[113]", "patch1[114]", "patch1[115]",
    "patch1[116]", "patch1[117]", "patch1[118]", "patch1[119]", "patch1[120]", "patch1[121]", "patch1[122]", "patch1[123]",
    "patch1[124]", "patch1[125]", "patch1[126]", "patch1[127]", "patch1[192]", "patch1[193]", "patch1[194]", "patch1[195]",
    "patch1[196]", "patch1[197]", "patch1[198]", "patch1[199]", "patch1[200]", "patch1[201]", "patch1[202]", "patch1[203]",
    "patch1[204]", "patch1[205]", "patch1[206]", "patch1[207]", "patch1[240]", "patch1[241]", "patch1[242]", "patch1[243]",
    "patch1[244]", "patch1[245]", "patch1[246]", "patch1[247]", "patch1[248]", "patch1[249]", "patch1[250]", "patch1[251]",
    "patch1[252]", "patch1[253]", "patch1[254]", "patch1[255]", "patch1[256]", "patch1[257]", "patch1[258]", "patch1[259]",
    "patch1[260]", "patch1[261]", "patch1[262]", "patch1[263]", "patch1[264]", "patch1[265]", "patch1[266]", "patch1[267]",
    "patch1[268]", "patch1[269]", "patch1[270]", "patch1[271]", "patch1[304]", "patch1[305]", "patch1[306]", "patch1[307]",
    "patch1[308]", "patch1[309]", "patch1[310]", "patch1[311]", "patch1[312]", "patch1[313]", "patch1[314]", "patch1[315]",
    "patch1[316]", "patch1[317]", "patch1[318]", "patch1[319]",
]
reason = "path A reads columns 2 to 5 of rows 0, 1, 3 and 4 of the forward fields' patches, and no lane reads bit 27 of its parameter word"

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
