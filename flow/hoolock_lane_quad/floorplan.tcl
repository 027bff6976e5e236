source flow/settings.tcl
set out $::env(FLOW_OUT)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
source flow/libs.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $design
set ::flow_test_free 1
read_sdc $func_sdc
source $platform/setRC.tcl

# OUTLINE
# The core takes the most rows that fit under the top's height limit, and its width follows from the cells at the
# planned utilization. Each flop counts at the size of the scan twin that replaces it after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height 0.270
set site_width 0.054
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind vt]} {
        set twin [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    } elseif {[string match DFFASRHQNx1_* [$master getName]]} {
        set scan_growth [expr {$scan_growth + [master_area [$db findMaster $scan_mux_master]]}]
    }
}
set rows [expr {int(floor(($die_height_limit - 2 * $core_margin) / $row_height))}]
set core_h [expr {$rows * $row_height}]
set sites [expr {int(ceil(($cell_area + $scan_growth) / $utilization / $core_h / $site_width))}]
set core_w [expr {$sites * $site_width}]
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
source flow/track_phase.tcl
puts [format "floorplan: cells %.1f um2 and %.1f um2 of scan growth, core %.2f x %.2f um, die %.3f x %.2f um, utilization %.3f" \
    $cell_area $scan_growth $core_w $core_h $die_w $die_h [expr {($cell_area + $scan_growth) / ($core_w * $core_h)}]]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# POWER GRID
source flow/hoolock_lane_quad/pdn.tcl

# PINS
# Every pin is placed by hand, in bus order, on every second track. The broadcast enters on the west edge from
# north to south, the results and bests leave and enter on the east edge, and the lanes' parameters, the clock and
# the test pins face the channel to the other quad on the south edge. The north edge stays free because the top
# mirrors the second quad about the x axis.
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_w}]
set y1 [expr {$core_margin + $core_h}]
set strip_rows [expr {$rows / $lanes}]
set strip_h [expr {$strip_rows * $row_height}]

proc edge_slots {layer axis low high} {
    # every second track of the layer between two positions in microns, as {position layer} pairs in dbu
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    set slots {}
    set index 0
    foreach track [lsort -integer $tracks] {
        if {$index % 2 == 0 && $track >= $low && $track <= $high} { lappend slots [list $track $layer] }
        incr index
    }
    return $slots
}

proc spread {names slots} {
    # the names in order over slots picked evenly from the ordered list
    set count [llength $names]
    set free [llength $slots]
    if {$free < $count} { error "floorplan: $count pins for $free places" }
    set pairs {}
    for {set index 0} {$index < $count} {incr index} {
        lappend pairs [lindex $names $index] [lindex $slots [expr {$index * $free / $count}]]
    }
    return $pairs
}

proc port_width {name} {
    # the number of bits of a bus port
    llength [lsearch -all -glob [lmap term [[ord::get_db_block] getBTerms] { $term getName }] "$name\\\[*"]
}

proc bits {name first last} {
    set step [expr {$first > $last ? -1 : 1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
    return $names
}

set placed {}
proc place_on_edge {pairs edge} {
    global die_w die_h placed
    foreach {name slot} $pairs {
        lassign $slot position layer
        set at [ord::dbu_to_microns $position]
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $die_w $at] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set placed $name $edge
    }
}

# west
set low $pin_end_gap
set high [expr {$die_h - $pin_end_gap}]
set west_slots {}
foreach layer $pin_layers_h { lappend west_slots {*}[edge_slots $layer y $low $high] }
set west_slots [lsort -integer -decreasing -index 0 $west_slots]
set broadcast_pins [concat beat_valid beat_first [bits beat_t 5 0]]
foreach bus {patch3 patch2 patch1 patch0 cur} {
    lappend broadcast_pins {*}[bits $bus [expr {[port_width $bus] - 1}] 0]
}
place_on_edge [spread $broadcast_pins $west_slots] west

# east: each lane's results on M4 beside its own strip, the bests on M6 over the whole edge
set cost_width 153
for {set lane 0} {$lane < $lanes} {incr lane} {
    set strip_low [expr {$y0 + $lane * $strip_h}]
    set names [concat "result_valid\[$lane\]" "result_live\[$lane\]" \
        [bits result_cost [expr {$lane * $cost_width}] [expr {($lane + 1) * $cost_width - 1}]]]
    set slots [edge_slots [lindex $pin_layers_h 0] y [expr {$strip_low + 0.5}] [expr {$strip_low + $strip_h - 0.5}]]
    place_on_edge [spread $names $slots] east
}
place_on_edge [spread [bits best 0 458] [edge_slots [lindex $pin_layers_h 1] y $low $high]] east

# south: the clock at the middle, one scan pair a chain's stripe, each lane's parameters and reset in its quarter
set south_slots [edge_slots $pin_layer_v x $pin_end_gap [expr {$die_w - $pin_end_gap}]]
set taken {}
proc nearest_free {x count} {
    # the count free slots nearest x on the south edge, west to east
    global south_slots taken
    set ranked {}
    set target [ord::microns_to_dbu $x]
    set index 0
    foreach slot $south_slots {
        if {![dict exists $taken $index]} { lappend ranked [list [expr {abs([lindex $slot 0] - $target)}] $index] }
        incr index
    }
    set chosen [lsort -integer [lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $item 1 }]]
    foreach index $chosen { dict set taken $index 1 }
    lmap index $chosen { lindex $south_slots $index }
}
place_on_edge [list clk [lindex [nearest_free [expr {$die_w / 2}] 1] 0]] south
place_on_edge [list scan_en [lindex [nearest_free [expr {$die_w / 2 + 1.0}] 1] 0]] south
set stripe [expr {$core_w / $scan_chains}]
for {set index 0} {$index < $scan_chains} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * $stripe}]
    place_on_edge [list "scan_in\[$index\]" [lindex [nearest_free [expr {$x - 0.5}] 1] 0]] south
    place_on_edge [list "scan_out\[$index\]" [lindex [nearest_free [expr {$x + 0.5}] 1] 0]] south
}
set param_width [expr {[port_width param] / $lanes}]
set quarter [expr {$core_w / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $param_width}]
    set half [expr {$param_width / 2}]
    set names [concat [bits param $first [expr {$first + $half - 1}]] "rst\[$lane\]" \
        [bits param [expr {$first + $half}] [expr {$first + $param_width - 1}]]]
    set slots [nearest_free [expr {$x0 + ($lane + 0.5) * $quarter}] [llength $names]]
    place_on_edge [spread $names $slots] south
}

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$term getName]]} { error "floorplan: no place for port [$term getName]" }
}
puts "floorplan: [dict size $placed] pins placed"

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# SCAN FLOPS
source flow/scan_swap.tcl

# REGIONS
# The broadcast stage takes a column at the west edge and each lane a strip of rows from that column to the east
# edge, lane 0 at the south. Every cell outside the lanes belongs to the broadcast stage. The lanes' cost
# accumulators go to the east ends of their strips unasked, drawn by the result and best pins.
set members {}
set broadcast_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    # the database escapes the brackets of flattened names
    set name [string map {\\ ""} [$inst getName]]
    set unit broadcast
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {[string match [format $lane_pattern $lane] $name]} { set unit lane_$lane; break }
    }
    dict lappend members $unit $inst
    if {$unit eq "broadcast"} { set broadcast_area [expr {$broadcast_area + [master_area [$inst getMaster]]}] }
}
# The column holds a port buffer for each broadcast pin too, and is kept at a low density through global
# placement, because repair puts hold buffers on the way into each of its registers, from the pin and from the
# scan chain.
set port_buffer_area [master_area [$db findMaster $port_buffer_master]]
set broadcast_area [expr {$broadcast_area + [llength $broadcast_pins] * $port_buffer_area}]
set broadcast_w [expr {ceil($broadcast_area / ($column_density / 100.0) / $core_h / $site_width) * $site_width}]
set lanes_x [expr {$x0 + $broadcast_w}]
create_blockage -region [list $x0 $y0 $lanes_x $y1] -max_density $column_density
# The broadcast enters the strips over their first few microns, where all its trunks between the strips run too.
# That band is kept half empty as well, because a few gcell edges there stayed a track over at global route
# wherever the column ended.
create_blockage -region [list $lanes_x $y0 [expr {$lanes_x + $entry_band}] $y1] -max_density $entry_band_density

proc make_region {name box} {
    global block members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] { $group addInst $inst }
    puts [format "floorplan: region %s %.2f %.2f %.2f %.2f um, %d cells" $name {*}$box [llength [dict get $members $name]]]
}
make_region broadcast [list $x0 $y0 $lanes_x $y1]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set strip_low [expr {$y0 + $lane * $strip_h}]
    make_region lane_$lane [list $lanes_x $strip_low $x1 [expr {$strip_low + $strip_h}]]
}

# SEED PLACEMENT
# The regions hold the lanes in their strips for a first global placement, without the placer's own buffers and
# sizes, which would belong to no region and find no room outside them. The regions are then removed, so that the
# placement stage can buffer and size freely from these places. Kept to the end, they cost about 80 ps of setup
# slack at placement (-66 ps against +16 ps).
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# SAVE
write_db $out.odb
write_def $out.def
write_verilog $out.v
