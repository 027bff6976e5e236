source flow/settings.tcl
set out $::env(FLOW_OUT)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
source flow/libs.tcl
read_verilog $::env(FLOW_NETLIST)
link_design hoolock_fme
set ::flow_test_free 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# OUTLINE
# The core follows from the synthesized cells and the macros at the planned utilization and aspect.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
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
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_w $core_h [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]

# MACROS
# Three columns of window banks and the current buffers, their pin edges facing the two channels, then the
# statistics table at the foot of a fourth, narrow column. The result queue sits in the southeast corner.
set x0 $core_margin
set y0 $core_margin
set top_y [expr {$core_margin + $core_h}]
set right_x [expr {$core_margin + $core_w}]
proc macro_size {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(u_[a-z_0-9]+?)[./]u_macro$} [$inst getName] -> unit
        dict set macro_insts $unit $inst
    }
}
lassign [macro_size [[dict get $macro_insts u_win_bank_0_0] getMaster]] win_w win_h
lassign [macro_size [[dict get $macro_insts u_cur_bank_0] getMaster]] cur_w cur_h
lassign [macro_size [[dict get $macro_insts u_stats_ram] getMaster]] stats_w stats_h
set col1_x $x0
set col2_x [expr {$col1_x + $win_w + $west_channel}]
set col3_x [expr {$col2_x + $win_w}]
set col4_x [expr {$col3_x + $win_w + $stats_channel}]
# Stacked macros keep a gap, because a pin 48 nm from one's edge is too near the wide M4 obstruction of the
# other where they abut, and the router left a spacing marker at each abutment. A gap of one site moved the
# congestion into the pin channel beside it, and two rows route clean.
set win_step [expr {$win_h + $macro_gap}]
set plan [list \
    u_win_bank_0_0 $col1_x $y0 MY \
    u_win_bank_0_1 $col1_x [expr {$y0 + $win_step}] MY \
    u_win_bank_1_0 $col1_x [expr {$y0 + 2 * $win_step}] MY \
    u_win_bank_2_0 $col2_x $y0 R0 \
    u_win_bank_2_1 $col2_x [expr {$y0 + $win_step}] R0 \
    u_win_bank_1_1 $col2_x [expr {$y0 + 2 * $win_step}] R0 \
    u_win_bank_3_0 $col3_x $y0 MY \
    u_win_bank_3_1 $col3_x [expr {$y0 + $win_step}] MY \
    u_cur_bank_0 $col3_x [expr {$y0 + 2 * $win_step}] MY \
    u_cur_bank_1 $col3_x [expr {$y0 + 2 * $win_step + $cur_h + $macro_gap}] MY \
    u_stats_ram $col4_x $y0 R0 \
    u_res_ram [expr {$right_x - $cur_w}] $y0 R0]
set west_edge [expr {$col4_x + $stats_w}]
foreach {unit x y orient} $plan {
    set inst [dict get $macro_insts $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
foreach inst [dict values $macro_insts] {
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# PIN CHANNELS
# A strip along each macro's pin edge is kept half empty, for pin access and for the hold buffers that the
# fakeram inputs need.
foreach inst [dict values $macro_insts] {
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ly [ord::dbu_to_microns [$box yMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set uy [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {$lx - $macro_halo - $pin_channel}] $ly [expr {$lx - $macro_halo}] $uy]
    } else {
        set region [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $pin_channel}] $uy]
    }
    create_blockage -region $region -max_density $pin_channel_density
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each interface takes the edge that faces its neighbour. The clock and the reset enter at the southwest corner.
set west_pins {}
set south_pins {}
set east_pins {}
set north_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[lsearch -exact $corner_pins $name] >= 0} continue
    switch -glob -- $name {
        win_* - mb_* { lappend west_pins $name }
        cmd_* { lappend south_pins $name }
        res_* { lappend east_pins $name }
        scan_* - test_mode { lappend north_pins $name }
        default { error "floorplan: no side for port $name" }
    }
}
# Scan pins go in pairs, scan_in[i] beside scan_out[i], one pair a stripe of the chains from west to east.
set scan_pitch [expr {$core_w / $scan_chains}]
for {set index 0} {$index < $scan_chains} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * $scan_pitch}]
    place_pin -pin_name "scan_in\[$index\]" -layer $pin_layer_v -location [list [expr {$x - 0.5}] $die_h] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$index\]" -layer $pin_layer_v -location [list [expr {$x + 0.5}] $die_h] -force_to_die_boundary
}
set north_pins [lsearch -all -inline -not -glob $north_pins scan_in*]
set north_pins [lsearch -all -inline -not -glob $north_pins scan_out*]
set corner_begin [expr {$core_margin + 0.5}]
set corner_end [expr {$core_margin + $corner_span}]
set_io_pin_constraint -pin_names $corner_pins -region bottom:$corner_begin-$corner_end
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$corner_end + 2}]-[expr {$top_y - 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$west_edge-[expr {$right_x - $east_width}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$y0 + $cur_h + 4}]-[expr {$top_y - 2}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$x0 + 10}]-[expr {$right_x - 10}]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# SAVE
write_db $out.odb
write_def $out.def
write_verilog $out.v
