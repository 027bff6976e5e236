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

# DETAILED ROUTE
# The router cures antenna violations itself. The technology LEF of ASAP7 states no antenna rules.
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $out.drc.rpt -droute_time_limit $route_time_limit

# ECO
# A level may repair the routed design (eco_script). The routed database is saved first.
if {[info exists eco_script]} {
    write_db [file dirname $out]/5_route.odb
    source $eco_script
}

# MARKERS
set report [open $out.drc.rpt]
puts "route: router markers [regexp -all -line {^violation type} [read $report]]"
close $report
puts "route: antenna violations [check_antennas -report_file $out.antenna.rpt]"

# FILL
filler_placement $filler_masters
global_connect
check_placement

# SAVE
# The DEF goes out before extraction, which drops the router's patches.
write_db $out.odb
write_def $out.def
write_verilog $out.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack extracted
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
