set period 10000.0
# The layout flow sets flow_test_free before reading this file; sign-off reads it without.
set test_free [expr {[info exists ::flow_test_free] && $::flow_test_free}]

# CLOCKS
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram masters ship one typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]

# TEST CONTROL
# scan_en is left free and timed as data from its port, so that its tree into the scan flops and the clock gates'
# test enables is checked against this period. The functional paths that this also times are met at the
# functional period.
if {!$test_free} {
    # The tester drives the reset straight, around the synchronizer.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n win_tvalid win_tlast win_tuser win_tdata[*] mb_tvalid mb_tlast mb_tuser mb_tdata[*]
    cmd_valid cmd_data[*] res_ready scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PORTS
# The tester drives and samples every port at 30% of the shift period. The reset is one of them, because
# test_mode takes it around the synchronizer.
set budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
