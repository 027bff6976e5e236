source flow/settings.tcl
set lib_corners [list $setup_corner]
source flow/libs.tcl
read_db $::env(FLOW_IN)

# CONSTRAINTS
# The shift mode's SDC is read as sign-off reads it, without the flow's free test ports, on the routed tree and
# the placement's wire estimate. Only whether scan_en is timed is judged here; the slacks are for information.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ENABLE PATHS
# scan_en must be timed as data in this mode: its tree ends at the scan flip-flops' SE pins, at the scan muxes
# ahead of the flip-flops with a reset, and at the clock gates' test enables, or at a hardened block's pin.
set kinds [dict create flop 0 gate 0 other 0]
set worst [dict create max "" min ""]
foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set slack [$end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            puts "shift_enable: $delay path to [get_full_name [$end pin]] has no slack"
            exit 1
        }
        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} { dict set worst $delay $slack }
        if {$delay ne "max"} { continue }
        set master [[[$end pin] instance] cell]
        set name [get_name $master]
        if {[string match "ICG*" $name]} {
            dict incr kinds gate
        } elseif {[string match "SDF*" $name] || [string match "DFF*" $name]} {
            dict incr kinds flop
        } else {
            dict incr kinds other
        }
    }
    puts "shift_enable: [llength $ends] $delay endpoints timed from scan_en"
}
puts "shift_enable: endpoints at flip-flops [dict get $kinds flop], at clock gates [dict get $kinds gate],\
 elsewhere [dict get $kinds other]"
foreach delay {max min} {
    set slack [dict get $worst $delay]
    if {$slack eq ""} {
        puts "shift_enable: no $delay path from scan_en is timed"
        exit 1
    }
    puts [format "shift_enable: worst %s slack from scan_en %.1f ps" $delay [expr {$slack * 1e12}]]
}
if {[dict get $kinds flop] == 0 && [dict get $kinds other] == 0} {
    puts "shift_enable: no scan flip-flop or block pin is timed from scan_en"
    exit 1
}
puts "shift_enable: pass"
