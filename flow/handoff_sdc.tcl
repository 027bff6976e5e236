source flow/settings.tcl
set lib_corners [list $setup_corner]
source flow/libs.tcl
read_db $::env(FLOW_IN)

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, on the sign-off extraction of the slow corner, and written back
# with every port delay resolved to its reference register, so the handed-off file needs no helper procedures.
# The wires come first, since the reference register is chosen while the file is read.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(FLOW_OUT)
puts "handoff: [file tail $::env(FLOW_OUT)] written, ports referenced to [get_full_name [lindex $outside end]]"
