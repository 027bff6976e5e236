set period 10000.0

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

# TEST CONTROL
# scan_en is left free and timed as data from its port, so that its tree into the scan flops and the clock gates'
# test enables is checked against this period.

# DRIVERS AND LOADS
set data_inputs [get_ports {rst[*] scan_en scan_in[*] beat_valid beat_first beat_t[*] patch0[*] patch1[*]
    patch2[*] patch3[*] cur[*] param[*] best[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PORTS
# The tester reaches every port through the top's chains at 30% of the shift period.
set budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
