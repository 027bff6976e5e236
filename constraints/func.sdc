set period 673.4
# The layout flow sets flow_test_free before reading this file, which leaves scan_en and test_mode free so that
# repair also sees the shift paths behind the clock gates. Sign-off reads the file without it.
set test_free [expr {[info exists ::flow_test_free] && $::flow_test_free}]

# CLOCKS
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram masters ship one typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]

# TEST CONTROL
if {!$test_free} {
    # Scan shift and the reset bypass are off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation resets through the synchronizer, never around it.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n win_tvalid win_tlast win_tuser win_tdata[*]
    mb_tvalid mb_tlast mb_tuser mb_tdata[*] cmd_valid cmd_data[*] res_ready scan_en test_mode scan_in[*]}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# WINDOW FILL
set_input_delay {*}$outside -max 370 [get_ports {win_tvalid win_tlast win_tuser win_tdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {win_tvalid win_tlast win_tuser win_tdata[*]}]
set_output_delay {*}$outside -max 370 [get_ports win_tready]
set_output_delay {*}$outside -min 0 [get_ports win_tready]

# CURRENT MACROBLOCK AND STATISTICS
set_input_delay {*}$outside -max 300 [get_ports {mb_tvalid mb_tlast mb_tuser mb_tdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mb_tvalid mb_tlast mb_tuser mb_tdata[*]}]
set_output_delay {*}$outside -max 300 [get_ports mb_tready]
set_output_delay {*}$outside -min 0 [get_ports mb_tready]

# COMMANDS
set_input_delay {*}$outside -max 270 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 270 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# RESULTS
set_input_delay {*}$outside -max 240 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 240 [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_last res_data[*]}]

# SCAN
# The scan ports carry no data in this mode. They take the shift budget as a share of this period, which also
# times the chains where the flow leaves the scan enable free, so that repair builds the enable tree and pads
# the chains for hold.
set scan_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
if {$test_free} {
    # The enables switch only between shift and capture, so the flow gives their trees the whole period.
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# RESET
# rst_n is asynchronous and goes to the synchronizer. It is bounded by one period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
if {$test_free} {
    # In scan shift test_mode takes rst_n around the synchronizer and the tester drives it as data, so the flow
    # times its hold as the shift mode does and repair pads the path into the synchronizer.
    set_input_delay {*}$outside -max 0 [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    # The path around the synchronizer carries rst_n only in scan shift, so it keeps that mode's bound, the shift
    # period less the tester's 30%.
    set_max_delay 7000 -ignore_clock_latency -from [get_ports rst_n] -through [get_pins u_reset.u_bypass/Y]
} else {
    # The hold check is dropped because the synchronizer resolves the release.
    set_false_path -hold -from [get_ports rst_n]
}
