source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set out_dir $::env(FLOW_OUT)
set lib_corners [list $corner]
source flow/libs.tcl
read_db $::env(FLOW_IN)

# CONSTRAINTS
# The hand-off SDC leaves out the clock port's driving cell, which would otherwise be counted into every arc
# of the timing view.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/hoolock_fme_$corner.spef

# TIMING VIEW
# One corner a session, since a session with several loaded gives every view the slow clock-to-output.
write_timing_model -library_name hoolock_fme_$corner $out_dir/hoolock_fme_$corner.lib

# ABSTRACT
if {$corner eq $setup_corner} {
    write_abstract_lef -bloat_occupied_layers $out_dir/hoolock_fme.lef
}
