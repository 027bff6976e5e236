source flow/settings.tcl
set out $::env(FLOW_OUT)

# DESIGN
source flow/libs.tcl
read_db $::env(FLOW_IN)
set ::flow_test_free 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The lanes share the inverted broadcast bits, which draws their interpolation units (path A) into one spot in
# the middle of the die, where M4 overflowed at global route. Routability-driven placement swells the cells where
# routes crowd, and every cell of those units keeps a site free on each side.
if {$padded_cells ne ""} { set_placement_padding -left 1 -right 1 -instances [get_cells $padded_cells] }
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# SCAN CHAINS
source flow/scan_stitch.tcl

# PIN CHANNELS
# The half-empty strips along the macro pins only steer global placement. They go before legalization, which
# would count the taps under them as misplaced, and so that repair can put its buffers there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# PORT BUFFERS AND REPAIR
# A level may keep its port buffers from the later repairs, which can take one out and leave a port on logic.
set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
buffer_ports {*}$port_buffer_options
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]]} { $inst setDoNotTouch 1; incr kept }
    }
    # buffer_ports passes over a few inputs (param[1] of the quad), which then meet logic: they get a buffer here
    set clock_ports {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set added 0
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} continue
        if {[$term getName] in $clock_ports} continue
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_master -buffer_name port_buffer]
        [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
        incr added
    }
    puts "place: $kept port buffers kept from the repairs, $added more added where buffer_ports left none"
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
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
