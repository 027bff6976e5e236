source flow/settings.tcl
set out $::env(FLOW_OUT)

# DESIGN
source flow/libs.tcl
read_db $::env(FLOW_IN)
set ::flow_test_free 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PIN CHANNELS
# The half-empty strips along the macro pins only steer global placement. They go before legalization, which
# would count the taps under them as misplaced, and so that repair can put its buffers there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# PORT BUFFERS AND REPAIR
buffer_ports
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1

# SAVE
write_db $out.odb
write_def $out.def
write_verilog $out.v
