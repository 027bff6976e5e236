source flow/settings.tcl
set out $::env(FLOW_OUT)
# Nothing is timed here, and the quads' timing views may come later than their LEF.
unset -nocomplain block_views

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
source flow/libs.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $design
set ::flow_test_free 1
read_sdc $func_sdc
source $platform/setRC.tcl

# OUTLINE
# The cells of both levels and the SRAMs fill the core at the planned utilization, the quads' cells at their
# synthesized area. Where the settings give the top's own cells, with their scan twins, a share of the rows that
# the quads, the SRAMs, their halos and the pin channels leave, the core grows until they fill no more.
set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
proc unit_area {pattern} {
    # the cells whose names match, each flop counted at the size of the scan twin that replaces it
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match $pattern [$inst getName]]} continue
        set area [expr {$area + [master_area $master]}]
        if {[regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind vt]} {
            set twin [[ord::get_db] findMaster [dict get $::scan_flop_map $kind]_ASAP7_75t_$vt]
            set area [expr {$area + [master_area $twin] - [master_area $master]}]
        }
    }
    return $area
}
proc ring {width height margin} {
    expr {($width + 2 * $margin) * ($height + 2 * $margin) - $width * $height}
}
set cell_area 0.0
set macro_area 0.0
set overhead 0.0
set empty_share [expr {1.0 - $pin_channel_density / 100.0}]
set quads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master getName] eq $quad_master} {
        # flush with the north or south edge
        dict set quads [$inst getName] $inst
        set overhead [expr {$overhead + (2 * $height + $width) * $quad_halo + $pin_channel_quad * $height * $empty_share}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set overhead [expr {$overhead + [ring $width $height $macro_halo] + $pin_channel * $height * $empty_share}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {[dict size $quads] != 2} { error "floorplan: [dict size $quads] instances of $quad_master, not two" }
set scan_area [unit_area *]
set fh [open $quad_area_report]
set text [read $fh]
close $fh
if {![regexp {area\s+([0-9.]+)} $text -> quad_cells]} { error "floorplan: no area in $quad_area_report" }
set quad [$db findMaster $quad_master]
set quad_w [ord::dbu_to_microns [$quad getWidth]]
set quad_h [ord::dbu_to_microns [$quad getHeight]]
set rule_area [expr {($cell_area + 2 * $quad_cells + $macro_area) / $utilization}]
set core_area $rule_area
if {[info exists top_share]} {
    set core_area [expr {max($rule_area, $scan_area / $top_share + 2 * $quad_w * $quad_h + $macro_area + $overhead)}]
}
set row_height 0.270
set site_width 0.054
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
source flow/track_phase.tcl
set free [expr {$core_w * $core_h - 2 * $quad_w * $quad_h - $macro_area - $overhead}]
puts [format "floorplan: cells %.1f um2, %.1f um2 with scan twins, quads' cells 2 x %.1f um2, macros %.1f um2, quads %.2f x %.2f um" \
    $cell_area $scan_area $quad_cells $macro_area $quad_w $quad_h]
puts [format "floorplan: the utilization rule asks %.0f um2 and the core takes %.0f um2, with %.0f um2 of halos and pin channels" \
    $rule_area $core_area $overhead]
puts [format "floorplan: core %.2f x %.2f um, utilization %.3f, the top's cells with scan twins %.3f of the %.0f um2 left" \
    $core_w $core_h [expr {($cell_area + 2 * $quad_cells + $macro_area) / ($core_w * $core_h)}] \
    [expr {$scan_area / $free}] $free]

# MACROS
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_w}]
set y1 [expr {$core_margin + $core_h}]
proc macro_size {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc on_sites {x} { expr {ceil($x / $::site_width) * $::site_width} }
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $quad_master} {
        regexp {(u_[a-z_0-9]+?)[./]u_macro$} [$inst getName] -> unit
        dict set macro_insts $unit $inst
    }
}
lassign [macro_size [[dict get $macro_insts u_win_bank_0_0] getMaster]] win_w win_h
lassign [macro_size [[dict get $macro_insts u_cur_bank_0] getMaster]] cur_w cur_h
lassign [macro_size [[dict get $macro_insts u_stats_ram] getMaster]] stats_w stats_h

# The east region's width is set by the results of eight lanes and the bests to both quads, whose wires run along
# the quads' east edges, rather than by its cells.
set east_cells [expr {[unit_area u_compare.*] + [unit_area u_cmd_decoder.*] + [unit_area u_result.*]}]
set east_w [on_sites [expr {max($east_width, $east_cells / $region_density / ($core_h - $cur_h - 2 * $macro_halo))}]]
set quad_x [on_sites [expr {$x1 - $east_w - $quad_halo - $quad_w}]]
set west_x1 [expr {$quad_x - $quad_halo}]
set channel_y0 [expr {$y0 + $quad_h}]
set channel_y1 [expr {$y1 - $quad_h}]

# QUADS
place_macro -macro_name u_quad_0 -location [list $quad_x $channel_y1] -orientation R0
proc inside_core {inst} {
    # place_macro rounds up to the tracks, so a macro pushed past the core's edge steps back by whole tracks of M4
    # to M6
    set step [ord::microns_to_dbu 0.192]
    set core [[ord::get_db_block] getCoreArea]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    while {[[$inst getBBox] xMax] > [$core xMax]} { $inst setLocation [incr x -$step] $y }
    while {[[$inst getBBox] yMax] > [$core yMax]} { $inst setLocation $x [incr y -$step] }
    $inst setPlacementStatus $status
}
inside_core [$block findInst u_quad_0]

# The south quad is placed exactly, mirrored, with its M4 pins on the top's tracks and then its M6 pins, which
# the common phase of the two layers' tracks at both levels allows (flow/track_phase.tcl). Its M5 and M7 pins keep
# the north quad's x.
proc track_phase {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [lsort -integer [$grid getGridY]]
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}
proc pin_centre {master layer} {
    # the centre in y of the first pin on the layer, in the master's own frame
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
        }
    }
    error "floorplan: [$master getName] has no pin on $layer"
}
set height [$quad getHeight]
lassign [track_phase M4] m4_offset m4_pitch
set m4_pin [pin_centre $quad M4]
set m4_y [ord::microns_to_dbu $y0]
while {($m4_y + $height - $m4_pin - $m4_offset) % $m4_pitch != 0} { incr m4_y }
lassign [track_phase M6] m6_offset m6_pitch
set m6_pin [pin_centre $quad M6]
set south_y ""
for {set step 0} {$step < $m6_pitch} {incr step} {
    set y [expr {$m4_y + $step * $m4_pitch}]
    set miss [expr {($y + $height - $m6_pin - $m6_offset) % $m6_pitch}]
    if {$miss > $m6_pitch / 2} { set miss [expr {$miss - $m6_pitch}] }
    if {$south_y eq "" || abs($miss) < abs($m6_miss)} { set south_y $y; set m6_miss $miss }
}
set north_quad [$block findInst u_quad_0]
place_macro -macro_name u_quad_1 -location [list [ord::dbu_to_microns [[$north_quad getBBox] xMin]] \
    [ord::dbu_to_microns $south_y]] -orientation MX -exact
set quad_x [ord::dbu_to_microns [[$north_quad getBBox] xMin]]
set channel_y0 [ord::dbu_to_microns [[[$block findInst u_quad_1] getBBox] yMax]]
set channel_y1 [ord::dbu_to_microns [[$north_quad getBBox] yMin]]
set west_x1 [expr {$quad_x - $quad_halo}]
puts "floorplan: u_quad_1's M6 pins lie [ord::dbu_to_microns $m6_miss] um off the top's M6 tracks"
if {$m6_miss != 0} { error "floorplan: the mirrored quad's M6 pins cannot reach the top's M6 tracks" }

# SRAMS
# The window banks stand in rows of four along the north edge (fields 0 and 1) and the south edge (fields 2 and
# 3), each field's pair facing across its own channel. The statistics table and the current buffers face west in
# the band between the rows.
set row_step [expr {$win_w + $bank_channel}]
set row_x [list $x0 [expr {$x0 + $row_step}] [expr {$x0 + 2 * $win_w + $bank_channel}] \
    [expr {$x0 + 2 * $win_w + $bank_channel + $row_step}]]
if {[lindex $row_x 3] + $win_w + $macro_halo > $west_x1} { error "floorplan: the bank rows do not fit west of the quads" }
set north_y [expr {$y1 - $win_h}]
set band_y0 [expr {$y0 + $win_h + $macro_halo}]
set band_y1 [expr {$north_y - $macro_halo}]
set band_h [expr {$band_y1 - $band_y0}]
set stats_rows [expr {[unit_area u_stats.*] / $region_density + $pin_channel * ($stats_h + 2 * $cur_h) * $empty_share}]
set stats_x1 [on_sites [expr {$x0 + $skid_strip + $stats_rows / $band_h + $macro_halo}]]
set table_x [expr {$stats_x1 + $macro_halo}]
set table_y [expr {$band_y0 + ($band_h - $stats_h - 2 * $cur_h - 2 * $macro_gap) / 2.0}]
set plan [list \
    u_win_bank_0_0 [lindex $row_x 0] $north_y MY \
    u_win_bank_0_1 [lindex $row_x 1] $north_y R0 \
    u_win_bank_1_0 [lindex $row_x 2] $north_y MY \
    u_win_bank_1_1 [lindex $row_x 3] $north_y R0 \
    u_win_bank_2_0 [lindex $row_x 0] $y0 MY \
    u_win_bank_2_1 [lindex $row_x 1] $y0 R0 \
    u_win_bank_3_0 [lindex $row_x 2] $y0 MY \
    u_win_bank_3_1 [lindex $row_x 3] $y0 R0 \
    u_cur_bank_1 $table_x [expr {$table_y + $stats_h + $cur_h + 2 * $macro_gap}] R0 \
    u_cur_bank_0 $table_x [expr {$table_y + $stats_h + $macro_gap}] R0 \
    u_stats_ram $table_x $table_y R0 \
    u_res_ram [expr {$x1 - $cur_w}] [expr {$y1 - $cur_h}] R0]
foreach {unit x y orient} $plan {
    set inst [dict get $macro_insts $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    inside_core $inst
}
foreach inst [concat [dict values $macro_insts] [dict values $quads]] {
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu [expr {[dict exists $quads [$inst getName]] ? $quad_halo : $macro_halo}]]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
puts [format "floorplan: west %.2f um, quads at x %.2f, channel %.2f um, east %.2f um" \
    [expr {$west_x1 - $x0}] $quad_x [expr {$channel_y1 - $channel_y0}] $east_w]

# PIN CHANNELS
proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
foreach inst [dict values $macro_insts] {
    lassign [box_of $inst] lx ly ux uy
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {$lx - $macro_halo - $pin_channel}] $ly [expr {$lx - $macro_halo}] $uy]
    } else {
        set region [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $pin_channel}] $uy]
    }
    create_blockage -region $region -max_density $pin_channel_density
}
foreach inst [dict values $quads] {
    lassign [box_of $inst] lx ly ux uy
    create_blockage -region [list [expr {$ux + $quad_halo}] $ly [expr {$ux + $quad_halo + $pin_channel_quad}] $uy] \
        -max_density $pin_channel_density
}

# Every broadcast bit goes to the same pin of both quads, one above the channel and one below, so its register is
# drawn to the quads' west edge at the channel's latitude. Just inside the channel's mouth the registers' wires had
# to turn back west round the quads' corners, where most of the overflow lay, so global placement puts no cell
# there.
create_blockage -region [list $quad_x [expr {$channel_y0 + $quad_halo}] [expr {$quad_x + $mouth_blockage}] \
    [expr {$channel_y1 - $quad_halo}]] -soft

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set west_pins {}
set window_pins {}
set south_pins {}
set east_pins {}
set north_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[lsearch -exact $corner_pins $name] >= 0} continue
    switch -glob -- $name {
        win_* { lappend window_pins $name }
        mb_* { lappend west_pins $name }
        cmd_* { lappend south_pins $name }
        res_* { lappend east_pins $name }
        scan_* - test_mode { lappend north_pins $name }
        default { error "floorplan: no side for port $name" }
    }
}

# The scan pins stand on the north edge only beside the quads, which leave the top no track under their own edges.
# Each chain's pair stands over the stretch where its stripe of flops is expected, a stripe in the channel at the
# nearer end of a stretch.
proc flop_count {patterns} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match DFF* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { incr count; break }
        }
    }
    return $count
}
set all_flops [flop_count *]
set east_share [expr {double([flop_count {u_compare.* u_result.* u_cmd_skid.*}]) / $all_flops}]
set channel_share [expr {double([flop_count {u_scheduler.* u_cmd_decoder.* u_reset.*}]) / $all_flops}]
set west_share [expr {1.0 - $east_share - $channel_share}]
set west_span [list [expr {$x0 + 1.0}] [expr {$west_x1 - 1.0}]]
set east_span [list [expr {$quad_x + $quad_w + $quad_halo + 1.0}] [expr {$x1 - 1.0}]]
set kinds {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set share [expr {($index + 0.5) / $scan_chains}]
    if {$share < $west_share} {
        lappend kinds west
    } elseif {$share > 1.0 - $east_share} {
        lappend kinds east
    } elseif {($share - $west_share) / $channel_share < 0.5} {
        lappend kinds channel_west
    } else {
        lappend kinds channel_east
    }
}
# scan_en and test_mode stand nearest the middle of the core.
lassign $west_span west_low west_high
lassign $east_span east_low east_high
set west_count [llength [lsearch -all $kinds west]]
set east_count [llength [lsearch -all $kinds east]]
set west_last [expr {$west_high - 2.0 * [llength [lsearch -all $kinds channel_west]] - 4.0}]
set east_first [expr {$east_low + 2.0 * [llength [lsearch -all $kinds channel_east]]}]
set control_x [expr {$west_last + 1.0}]
set west_done 0
set east_done 0
set channel_west 0
set channel_east 0
foreach kind $kinds index [lsearch -all $kinds *] {
    switch $kind {
        west { set x [expr {$west_low + ($west_last - $west_low) * ($west_done + 0.5) / $west_count}]; incr west_done }
        channel_west { set x [expr {$west_high - 1.0 - 2.0 * $channel_west}]; incr channel_west }
        channel_east { set x [expr {$east_low + 1.0 + 2.0 * $channel_east}]; incr channel_east }
        east { set x [expr {$east_first + ($east_high - $east_first) * ($east_done + 0.5) / $east_count}]; incr east_done }
    }
    place_pin -pin_name "scan_in\[$index\]" -layer $pin_layer_v -location [list [expr {$x - 0.5}] $die_h] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$index\]" -layer $pin_layer_v -location [list [expr {$x + 0.5}] $die_h] -force_to_die_boundary
}
puts "floorplan: scan pairs [join $kinds { }]"
set north_pins [lsearch -all -inline -not -glob $north_pins scan_in*]
set north_pins [lsearch -all -inline -not -glob $north_pins scan_out*]
# The clock and reset enter at the southwest corner.
set corner_begin [expr {$core_margin + 0.5}]
set corner_end [expr {$core_margin + $corner_span}]
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set res_y0 [expr {$y1 - $cur_h - $macro_halo}]
set_io_pin_constraint -pin_names $corner_pins -region bottom:$corner_begin-$corner_end
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$band_y0 + 2}]-[expr {$band_middle - 2}]
set_io_pin_constraint -pin_names $window_pins -region left:[expr {$band_middle + 2}]-[expr {$band_y1 - 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$quad_x + $quad_w + $quad_halo + 1}]-[expr {$x1 - 1}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$res_y0 - 30}]-[expr {$res_y0 - 1}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$control_x - 1}]-[expr {$control_x + 2}]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# POWER GRID
source flow/hoolock_fme12/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# REGIONS
# Global placement closes each region to other cells. The regions are inclusive, so legalization still lets the
# repair's buffers in.
# - The statistics unit stays between the mb_ pins and its table. Spread along the north edge of the flat build it
#   held the worst setup path.
# - The reset unit stands at the channel's west mouth, halfway between its pin and the units that its registers
#   feed. The flow times rst_n from the tree's mean arrival, which left no time for a far register.
# - The command decoder sits at the channel's east end, between the scheduler and the compare unit. Beside the
#   south quad's east edge it crowded the results' wires.
proc unit_region {name insts box} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    puts [format "floorplan: region %s %.2f %.2f %.2f %.2f um, %d cells, %.1f um2" $name {*}$box [llength $insts] $area]
}
proc named {pattern} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }
}
unit_region stats [named u_stats.*] [list [expr {$x0 + $skid_strip}] $band_y0 [expr {$stats_x1 - $macro_halo}] $band_y1]
set mouth_y0 [expr {$channel_y0 + $quad_halo}]
set mouth_y1 [expr {$channel_y1 - $quad_halo}]
set mouth_middle [expr {($mouth_y0 + $mouth_y1) / 2.0}]
unit_region reset [named u_reset.*] [list [expr {$west_x1 - 8.0}] [expr {$mouth_middle - 3.0}] $west_x1 \
    [expr {$mouth_middle + 3.0}]]
set decoder [named u_cmd_decoder.*]
set decoder_area [tcl::mathop::+ {*}[lmap inst $decoder { master_area [$inst getMaster] }]]
set decoder_x1 [expr {$quad_x + $quad_w}]
set decoder_x0 [on_sites [expr {$decoder_x1 - $decoder_area / $decoder_density / ($mouth_y1 - $mouth_y0)}]]
unit_region decoder $decoder [list $decoder_x0 $mouth_y0 $decoder_x1 $mouth_y1]

# SAVE
write_db $out.odb
write_def $out.def
write_verilog $out.v
