# SETUP REPAIR ON THE ROUTED DESIGN
# Sourced by the route stage after detailed routing, on the extracted design. Buffers and sizes change only where
# setup or hold misses, and only the nets of cells that were added, resized or moved lose their wires and are routed
# again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
# Area is cheap here beside the misses, so the repair may spend more of it on each picosecond than by default. Hold
# is repaired only where the setup repair broke it, since the routed design met it.
set_opt_config -area_per_period $eco_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $eco_buffer_percent
repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
detailed_placement
check_placement

# TOUCHED NETS
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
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
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out.eco_congestion.rpt
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $out.drc.rpt -droute_time_limit $route_time_limit
