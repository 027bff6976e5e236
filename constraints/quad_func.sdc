set period 673.4
# The layout flow sets flow_test_free before reading this file, which leaves scan_en free so that repair also sees
# the shift paths behind the clock gates. Sign-off reads the file without it.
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

# TEST CONTROL
if {!$test_free} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst[*] scan_en scan_in[*] beat_valid beat_first
    beat_t[*] patch0[*] patch1[*] patch2[*] patch3[*] cur[*] param[*] best[*]}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# BROADCAST
# The streams' patch registers and the scheduler's beat registers drive these pins across the top's west region,
# and the quad registers them at its west edge.
set broadcast [get_ports {beat_valid beat_first beat_t[*] patch0[*] patch1[*] patch2[*] patch3[*] cur[*]}]
set_input_delay {*}$outside -max 400 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# BESTS AND LANE PARAMETERS
# Both come from registers of the compare unit and the candidate generator beside the quad's east and south edges.
set_input_delay {*}$outside -max 250 [get_ports {best[*] param[*]}]
set_input_delay {*}$outside -min 0 [get_ports {best[*] param[*]}]

# LANE RESETS
set_input_delay {*}$outside -max 300 [get_ports rst[*]]
set_input_delay {*}$outside -min 0 [get_ports rst[*]]

# RESULTS
set_output_delay {*}$outside -max 300 [get_ports {result_valid[*] result_live[*] result_cost[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid[*] result_live[*] result_cost[*]}]

# SCAN
# The scan ports carry no data in this mode. They take the shift budget as a share of this period, which also
# times the chains where the flow leaves the scan enable free.
set scan_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
if {$test_free} {
    # The enable switches only between shift and capture, so the flow gives its tree the whole period.
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
