kind = "block"
kit = "asap7"
cells = 106000                 # ceiling: twice the estimate of 53,000 cells for four lanes and their broadcast stage

[limits]
ir_drop_pct = 3.0              # static drop on each rail; the quad's and the top's drops add, and their sum is held to it

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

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
