kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the top level's own estimate of 60,000 cells at 8 lanes

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 2.0           # IR estimate for each 256x64 macro
fakeram7_128x64 = 1.0          # and for each smaller one
fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 0.6734          # asynchronous reset input

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6734             # 1.485 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS

[[timing.port]]
name = "win_*"                 # window fill from the frame-store DMA across the die
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mb_*"                  # current macroblock and field statistics
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cmd_*"                 # commands
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"                 # results to the adjacent mode decision
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk"                   # from the chip spine
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"                     # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# GOALS

[[goal]]
figure = "bench_cycles_per_mb" # sustained workload: twelve 1080i60 channels need 480 cycles a macroblock or fewer
max = 480

[[goal]]
figure = "bench_lanes"         # the planned lane count, at which that budget holds
min = 8

[[goal]]
figure = "die_area_um2"        # the 1.6:1 outline at 62% utilization over both levels' cells and the twelve SRAMs, from the frozen RTL (core 52,264 um2, die about 53,280 um2)
max = 53400
