source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set lib_corners [list $corner]
source flow/libs.tcl
set top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : $design}]
set blocks [dict create {*}$::env(FLOW_BLOCK_SPEFS)]

# DESIGN
# No LEF is read, so the design is linked from Liberty alone and keeps its hierarchy for the timer. Fill and tap
# cells, which have no Liberty, become empty boxes.
foreach netlist $::env(FLOW_NETLISTS) { read_verilog $netlist }
link_design $top

# PARASITICS
# Each block's SPEF is read under its instance. The timer joins a net that crosses the boundary from both files,
# and counts a driver whose net only one of them covers as annotated in part.
read_spef $::env(FLOW_SPEF)
dict for {instance spef} $blocks { read_spef -path $instance $spef }
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat_timing: no annotation counts in: $text"
}

# CONSTRAINTS
# As sign-off reads them, after the wires and with the test controls held by the mode. The port budgets then
# count from the mean arrival over the registers of both levels, where sign-off at the top counts its own only.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# WORST PATHS
set paths [open $::env(FLOW_PATHS) w]
puts $paths "flat timing of $top at $corner in $mode mode"

proc slack_of {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return none }
    format %.2f [expr {1e12 * [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]}]
}

proc write_paths {title args} {
    with_output_to_variable text { report_checks {*}$args -digits 2 -fields {slew cap fanout} }
    puts $::paths "\n$title\n$text"
}

set line "$corner $mode whole setup [slack_of max] hold [slack_of min]"
write_paths "whole, setup" -path_delay max
write_paths "whole, hold" -path_delay min

# BOUNDARIES
# A path into a block passes one of its input pins, and a path out of it one of its output pins.
dict for {instance spef} $blocks {
    foreach {side direction} {into input from output} {
        set pins [get_pins $instance/* -filter "direction == $direction"]
        if {![llength $pins]} { error "flat_timing: $instance has no $direction pins" }
        append line " ${side}_$instance setup [slack_of max -through $pins] hold [slack_of min -through $pins]"
        write_paths "$side $instance, setup" -path_delay max -through $pins
        write_paths "$side $instance, hold" -path_delay min -through $pins
    }
}
close $paths
append line " unannotated $unannotated partial $partial spef top $::env(FLOW_SPEF) $::env(FLOW_BLOCK_SPEFS)"

# CLOCK ARRIVALS
# Every register and every SRAM clock pin of both levels, midway between early and late as the flow's clock
# report takes it, and counted by the level that holds it.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks $pin register }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sinks [get_pins [get_full_name $cell]/clk] sram
}
set levels [concat top [dict keys $blocks]]
foreach level $levels {
    foreach kind {register sram} { dict set counts $level $kind 0 }
    dict set sums $level 0.0
}
set middles {}
set missing 0
foreach {pin kind} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        incr missing
        continue
    }
    set middle [expr {($early + $late) / 2.0}]
    set level top
    foreach instance [dict keys $blocks] {
        if {[string match $instance/* [get_full_name $pin]]} { set level $instance }
    }
    dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
    dict set sums $level [expr {[dict get $sums $level] + $middle}]
    lappend middles $middle
}
if {![llength $middles]} { error "flat_timing: no clock sink timed" }
set middles [lsort -real $middles]
set clock [format "%s %s clock sinks %d insertion %.2f skew %.2f missing %d limits %s %s" $corner $mode \
    [llength $middles] [lindex $middles end] [expr {[lindex $middles end] - [lindex $middles 0]}] $missing \
    $latency_limit $skew_limit]
foreach level $levels {
    set registers [dict get $counts $level register]
    set srams [dict get $counts $level sram]
    set count [expr {$registers + $srams}]
    set mean none
    if {$count} { set mean [format %.2f [expr {[dict get $sums $level] / $count}]] }
    append clock " $level registers $registers srams $srams mean $mean"
}

# REPORT
set fh [open $::env(FLOW_OUT) w]
puts $fh $line
puts $fh $clock
close $fh
puts "flat_timing: $line"
puts "flat_timing: $clock"
