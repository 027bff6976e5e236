source flow/settings.tcl
set lib_corners [list $::env(FLOW_CORNER)]
source flow/libs.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
set ::flow_test_free 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_EXTRACT)]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Each sink's latency is taken midway between its early and late arrival, as the port budgets count it. The
# limits hold over every register and every SRAM clock pin; clock gates are no sinks here.
# A hardened block's clock pin leads to its own tree, so it is reported apart with its arrival.
set hardened {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} { lappend hardened $inst }
}
set hardened_masters [lsort -unique [lmap inst $hardened { [$inst getMaster] getName }]]
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[llength $hardened] && [get_property [get_cells -of_objects $pin] ref_name] in $hardened_masters} continue
    lappend registers [list [expr {($early + $late) / 2.0}] $early $late]
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $hardened $inst] >= 0} continue
    set pin [get_pins [$inst getName]/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "clock_report: no clock arrival at [$inst getName]/clk" }
    lappend srams [list [expr {($early + $late) / 2.0}] $early $late]
}
# A level without SRAMs, such as the lane quad, has registers alone.
if {[llength $registers] == 0 || ([llength $srams] == 0 && [llength $macro_masters])} {
    error "clock_report: no registers or no SRAM clock pins timed"
}
set sinks [concat $registers $srams]
set middles [lsort -real [lmap item $sinks { lindex $item 0 }]]
set register_middles [lsort -real [lmap item $registers { lindex $item 0 }]]
set sram_middles [lsort -real [lmap item $srams { lindex $item 0 }]]
set latest [tcl::mathfunc::max {*}[lmap item $sinks { lindex $item 2 }]]
set earliest [tcl::mathfunc::min {*}[lmap item $sinks { lindex $item 1 }]]
set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
set insertion [lindex $middles end]
set skew [expr {[lindex $middles end] - [lindex $middles 0]}]

set within [expr {$insertion <= $latency_limit && $skew <= $skew_limit}]
set sram_part ""
if {[llength $srams]} {
    set sram_part [format " sram %d %.1f to %.1f" [llength $srams] [lindex $sram_middles 0] [lindex $sram_middles end]]
}
set line [format "%s sinks %d insertion %.1f mean %.1f skew %.1f derated_spread %.1f registers %d %.1f to %.1f%s %s" \
    $::env(FLOW_CORNER) [llength $sinks] $insertion $mean $skew [expr {$latest - $earliest}] \
    [llength $registers] [lindex $register_middles 0] [lindex $register_middles end] $sram_part \
    [expr {$within ? "within" : "OVER"}]]
set fh [open $::env(FLOW_REPORT) a]
puts $fh "$line the limits of $latency_limit and $skew_limit ps over all sinks"
foreach inst $hardened {
    set pin [get_pins [$inst getName]/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "clock_report: no clock arrival at [$inst getName]/clk" }
    puts $fh [format "%s block %s/clk %.1f against the registers' mean %.1f" $::env(FLOW_CORNER) [$inst getName] \
        [expr {($early + $late) / 2.0}] [expr {[tcl::mathop::+ {*}$register_middles] / [llength $register_middles]}]]
}
close $fh
if {!$within} { error "clock_report: the tree is over its limits at $::env(FLOW_CORNER)" }
