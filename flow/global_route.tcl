source flow/settings.tcl
set groute_options {}
if {[info exists ::env(FLOW_LEVEL)] && [file exists flow/$::env(FLOW_LEVEL)/routing.tcl]} {
    source flow/$::env(FLOW_LEVEL)/routing.tcl
}
set out $::env(FLOW_OUT)

# DESIGN
set lib_corners $repair_corners
source flow/libs.tcl
source flow/corner_slack.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
set ::flow_test_free 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# GLOBAL ROUTE
# M8 and M9 carry the supply straps only, so signals stop at M7.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
file delete $out.congestion.rpt
global_route -congestion_report_file $out.congestion.rpt -verbose {*}$groute_options
estimate_parasitics -global_routing
report_corner_slack routed

# PORT HOLD MARGIN
# The port delays are referenced to the register whose clock lies nearest the mean, and which register that is
# depends on the corners loaded, while sign-off times each corner alone. On r21 the path from win_tdata[13] had
# 12.9 ps of hold slack at FF in the flow with both corners loaded, 5.0 ps with the fast corner alone, and -1.8 ps
# in sign-off's shift mode. The data inputs therefore keep a hold margin of their own, which repair meets only
# where the slow corner's setup allows.
set data_inputs [get_ports $hold_margin_ports]
set_input_delay {*}$outside -min [expr {-$port_hold_margin}] $data_inputs

# REPAIR
# The design is routed again in full after repair. An incremental route kept the first routes and left one
# gcell edge over capacity in the gap between two stacked window banks.
# A level may take fewer of the repairs here (routing.tcl).
if {![info exists groute_repairs]} { set groute_repairs {design setup hold} }
if {"design" in $groute_repairs} { repair_design }
if {"setup" in $groute_repairs} { repair_timing -setup -setup_margin $setup_margin }
if {"hold" in $groute_repairs} { repair_timing -hold -hold_margin $hold_margin }
if {[info exists vt_recovery_script]} { source $vt_recovery_script }
detailed_placement
check_placement
global_route -congestion_report_file $out.congestion.rpt -verbose {*}$groute_options

# REPORTS
estimate_parasitics -global_routing
report_corner_slack repaired
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_checks -path_delay min -from $data_inputs -group_path_count 5 -format end -digits 1
report_checks -path_delay max -from $data_inputs -group_path_count 5 -format end -digits 1

# SAVE
write_db $out.odb
write_def $out.def
