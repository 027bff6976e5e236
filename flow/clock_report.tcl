source flow/settings.tcl
set lib_corners [list $::env(FLOW_CORNER)]
source flow/libs.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
set ::flow_test_free 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_EXTRACT)]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Each register's latency is taken midway between its early and late arrival, as the port budgets count it.
# Clock gates and SRAMs are no registers here; the SRAMs are listed apart.
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers [list [expr {($early + $late) / 2.0}] $early $late]
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    lappend srams [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set middles [lsort -real [lmap item $registers { lindex $item 0 }]]
set latest [tcl::mathfunc::max {*}[lmap item $registers { lindex $item 2 }]]
set earliest [tcl::mathfunc::min {*}[lmap item $registers { lindex $item 1 }]]
set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
set insertion [lindex $middles end]
set skew [expr {[lindex $middles end] - [lindex $middles 0]}]

set within [expr {$insertion <= $latency_limit && $skew <= $skew_limit}]
set line [format "%s registers %d insertion %.1f mean %.1f skew %.1f derated_spread %.1f sram_min %.1f sram_max %.1f %s" \
    $::env(FLOW_CORNER) [llength $registers] $insertion $mean $skew [expr {$latest - $earliest}] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
    [expr {$within ? "within" : "OVER"}]]
set fh [open $::env(FLOW_REPORT) a]
puts $fh "$line the limits of $latency_limit and $skew_limit ps"
close $fh
if {!$within} { error "clock_report: the tree is over its limits at $::env(FLOW_CORNER)" }
