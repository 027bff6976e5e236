# SETUP REPAIR ON THE ROUTED DESIGN
# Sourced by the route stage after detailed routing, on the extracted design. Buffers and sizes change only where
# setup or hold misses, and only the nets of cells that were added, resized or moved lose their wires and are routed
# again. A second round then mends any slew that the new routes left over its limit.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc route_changes {before label} {
    # the nets of every cell that was added, resized or moved lose their wires and are routed again
    set touched [dict create]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $label: $added cells added, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $::out.eco_congestion.rpt
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer \
        -output_drc $::out.drc.rpt -droute_time_limit $::route_time_limit
}

proc slew_violators {} {
    # the load pins over their slew limit, from the timer's report
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    lsort -unique $pins
}

proc stronger_size {master_name} {
    # the weakest drive of the same cell and threshold that is at least twice as strong and that the flow may use,
    # else the strongest there is, or nothing
    if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(\w+)$} $master_name -> base whole fraction fast vt]} { return "" }
    set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set sizes {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\[0-9\]+)(p\[0-9\]+)?(f?)_ASAP7_75t_$vt\$" $name -> size part]} continue
        set banned 0
        foreach pattern $::dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {$banned} continue
        set other [expr {$size + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
        if {$other > $drive} { lappend sizes [list $other $name] }
    }
    set sizes [lsort -unique -real -index 0 $sizes]
    foreach size $sizes {
        if {[lindex $size 0] >= 2 * $drive} { return [lindex $size 1] }
    }
    lindex [lindex $sizes end] 1
}

# TIMING ROUND
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack routed
set before [cell_states]
global_route -start_incremental
# Area is cheap here beside the misses, so the repair may spend more of it on each picosecond than by default. Hold
# is repaired only where the setup repair broke it, since the routed design met it.
set_opt_config -area_per_period $eco_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $eco_buffer_percent
repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
detailed_placement
check_placement
route_changes $before timing

# SLEW ROUND
# A net routed again through the channel's congestion can come out long enough to break its slew limit (three pins
# on t04a, from a decoder flop's output). Its driver takes a size at least twice as strong. A full repair_design is
# not run here, since on t04a it buffered 743 wires that met their limits and left 437 router markers.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set violators [slew_violators]
set resized 0
if {[llength $violators] > 0} {
    set before [cell_states]
    global_route -start_incremental
    set drivers [dict create]
    foreach pin $violators {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
        if {$driver ne ""} { dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin }
    }
    dict for {name pin} $drivers {
        set inst [get_cells $name]
        set stronger [stronger_size [get_property $inst ref_name]]
        if {$stronger eq ""} { puts "eco: no stronger size for $name at $pin"; continue }
        if {[replace_cell $inst [lindex [get_lib_cells */$stronger] 0]]} { incr resized }
    }
    detailed_placement
    check_placement
    route_changes $before slew
}
puts "eco: [llength $violators] pins over their slew limit, $resized drivers made stronger"
