source flow/settings.tcl
set out $::env(FLOW_OUT)
set block_lef $::env(FLOW_LEF)
set block_master hoolock_fme
set buffer_master BUFx2_ASAP7_75t_R

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $block_lef
set macro_masters {}
source flow/libs.tcl

# BLOCK PINS
# Each signal pin belongs to its nearest edge, and of each edge the pin nearest the middle is taken.
set master [[ord::get_db] findMaster $block_master]
if {$master eq "NULL"} { error "lef_readback: no macro $block_master in $block_lef" }
set block_w [$master getWidth]
set block_h [$master getHeight]
set picks {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [dict create west [$box xMin] east [expr {$block_w - [$box xMax]}] \
                south [$box yMin] north [expr {$block_h - [$box yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            if {$edge in {west east}} {
                set offset [expr {abs($y - $block_h / 2)}]
            } else {
                set offset [expr {abs($x - $block_w / 2)}]
            }
            if {[dict exists $picks $edge] && [dict get $picks $edge offset] <= $offset} continue
            dict set picks $edge [dict create name [$mterm getName] direction [$mterm getIoType] \
                layer [$layer getName] x $x y $y offset $offset]
        }
    }
}
foreach edge {west east south north} {
    if {![dict exists $picks $edge]} { error "lef_readback: no signal pin on the $edge edge of $block_master" }
    set pick [dict get $picks $edge]
    puts [format "lef_readback: %s pin %s (%s, %s) at %.3f %.3f um in the block" $edge [dict get $pick name] \
        [dict get $pick direction] [dict get $pick layer] [ord::dbu_to_microns [dict get $pick x]] \
        [ord::dbu_to_microns [dict get $pick y]]]
}

# TOP NETLIST
# Each picked pin is joined to a port of the top through a buffer in the margin. The block itself is added
# to the linked design below, because its bus pins can't be named one bit at a time in a port map.
set top_v $out.v
set fh [open $top_v w]
puts $fh "module lef_readback ([join [lmap edge [dict keys $picks] { string cat $edge _port }] {, }]);"
foreach edge [dict keys $picks] {
    set pick [dict get $picks $edge]
    if {[dict get $pick direction] eq "OUTPUT"} {
        puts $fh "  output ${edge}_port;"
        puts $fh "  wire ${edge}_wire;"
        puts $fh "  $buffer_master ${edge}_buffer (.A(${edge}_wire), .Y(${edge}_port));"
    } else {
        puts $fh "  input ${edge}_port;"
        puts $fh "  wire ${edge}_wire;"
        puts $fh "  $buffer_master ${edge}_buffer (.A(${edge}_port), .Y(${edge}_wire));"
    }
}
puts $fh "endmodule"
close $fh
read_verilog $top_v
link_design lef_readback

set block [ord::get_db_block]
set block_inst [odb::dbInst_create $block $master u_block]
foreach edge [dict keys $picks] {
    set iterm [$block_inst findITerm [dict get $picks $edge name]]
    $iterm connect [$block findNet ${edge}_wire]
}

# FLOORPLAN
# The margin is a whole multiple of every track pitch, the row height and the site width (8.64 um), so
# that the block's pins and straps land on the top's tracks as they did on its own.
set margin 25.92
set block_x $margin
set block_y $margin
set die_w [expr {[ord::dbu_to_microns $block_w] + 2 * $margin}]
set die_h [expr {[ord::dbu_to_microns $block_h] + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "lef_readback: die %.3f x %.3f um, block at %.2f %.2f um" $die_w $die_h $block_x $block_y]

$block_inst setOrigin [ord::microns_to_dbu $block_x] [ord::microns_to_dbu $block_y]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PORTS AND BUFFERS
# A port faces its block pin across the margin, with the buffer half way.
foreach edge [dict keys $picks] {
    set pick [dict get $picks $edge]
    set layer [dict get $pick layer]
    set x [expr {$block_x + [ord::dbu_to_microns [dict get $pick x]]}]
    set y [expr {$block_y + [ord::dbu_to_microns [dict get $pick y]]}]
    switch $edge {
        west { set port_xy [list 0 $y]; set cell_xy [list [expr {$margin / 2}] $y] }
        east { set port_xy [list $die_w $y]; set cell_xy [list [expr {$die_w - $margin / 2}] $y] }
        south { set port_xy [list $x 0]; set cell_xy [list $x [expr {$margin / 2}]] }
        north { set port_xy [list $x $die_h]; set cell_xy [list $x [expr {$die_h - $margin / 2}]] }
    }
    place_pin -pin_name ${edge}_port -layer $layer -location $port_xy -force_to_die_boundary
    set cell [$block findInst ${edge}_buffer]
    $cell setLocation [ord::microns_to_dbu [lindex $cell_xy 0]] [ord::microns_to_dbu [lindex $cell_xy 1]]
    $cell setPlacementStatus PLACED
}
detailed_placement
check_placement

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The block's M8 and M9 straps lie wholly inside its blockage, so the top can reach them only from above.
# Pad straps run across the die and drop onto the block's M9 pins and the top's own M9 straps in the margin.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set [string tolower $layer]_strap] width pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset
}
set pad_strap {2.0 21.6 5.0}
lassign $pad_strap width pitch offset
add_pdn_stripe -grid top -layer Pad -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M9 Pad} -cut_pitch 0.114

# BLOCK GRID
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid block -layers {M9 Pad} -cut_pitch 0.114
pdngen

# CHECKS
# Every check prints one line and a check that can't run counts as failed.
set failed {}
proc report_check {name pass text} {
    puts "lef_readback: $name $text [expr {$pass ? {PASS} : {FAIL}}]"
    if {!$pass} { lappend ::failed $name }
}

# PIN ACCESS
# The step stops at the first pin without access (DRT-0073) and warns of the others, so the pins are counted
# from its messages.
set access_ok [expr {![catch {tee -file $out.access.log -variable access_log pin_access} access_error]}]
set shut_pins [lsort -unique [lmap {match pin} [regexp -all -inline -nocase {no access point for (\S+)} $access_log] {
    set pin
}]]
report_check access [expr {$access_ok && [llength $shut_pins] == 0}] \
    "pins without access [llength $shut_pins][expr {$access_ok ? {} : " ([join $shut_pins {, }])"}]"

# ROUTING
set_routing_layers -signal $min_layer-$max_layer
# The router finds its own way into pins, so it runs even where the access step failed, to show the markers.
# Ten rounds bound a route that does not converge, which is what a pin it cannot reach leads to.
set routed [expr {![catch {
    global_route
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $out.drc.rpt \
        -droute_end_iter 10
} route_error]}]
if {$routed} {
    set fh [open $out.drc.rpt]
    set markers [regexp -all -line {^violation type} [read $fh]]
    close $fh
    report_check drc [expr {$markers == 0}] "router markers $markers"
} else {
    report_check drc 0 "router markers unread, routing stopped: $route_error"
}

# SIGNAL NETS
# A net is joined when its wire shapes and pin shapes form one group, where shapes on one layer join if they
# touch and a via joins its layers.
proc touching {a b} {
    expr {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] &&
        [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}
proc net_groups {net} {
    set shapes {}
    set pins 0
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin$pins]
        }
        incr pins
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin$pins]
            }
        }
        incr pins
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape_iter [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shape_iter begin $wire
        set count 0
        while {[$shape_iter next $shape]} {
            incr count
            if {[$shape isVia]} {
                set boxes [[$shape getTechVia] getBoxes]
                set x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
                set y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
                foreach box $boxes {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] wire$count]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    wire$count]
            }
        }
    }
    # Groups start from the tags and merge until no two touch.
    set group {}
    foreach shape $shapes { dict set group [lindex $shape 5] [lindex $shape 5] }
    set changed 1
    while {$changed} {
        set changed 0
        foreach a $shapes {
            foreach b $shapes {
                set ga [dict get $group [lindex $a 5]]
                set gb [dict get $group [lindex $b 5]]
                if {$ga eq $gb || ![touching $a $b]} continue
                dict for {tag value} $group { if {$value eq $gb} { dict set group $tag $ga } }
                set changed 1
            }
        }
    }
    set pin_groups [lsort -unique [lmap tag [dict keys $group] {
        if {![string match pin* $tag]} continue
        dict get $group $tag
    }]]
    list $pins [llength $pin_groups] [expr {$wire ne "NULL"}]
}

set block [ord::get_db_block]
set opens 0
foreach edge [dict keys $picks] {
    foreach name [list ${edge}_port ${edge}_wire] {
        set net [$block findNet $name]
        if {$routed} {
            lassign [net_groups $net] pins groups has_wire
        } else {
            lassign {0 0 0} pins groups has_wire
        }
        if {!$has_wire || $groups != 1} { incr opens }
        puts "lef_readback: net $name pins $pins, groups $groups[expr {$has_wire ? {} : {, no wire}}]"
    }
}
report_check nets [expr {$routed && $opens == 0}] "open nets $opens of [expr {2 * [dict size $picks]}]"

# SUPPLY PINS
# A block supply pin counts as joined when a top shape of its net lies on one of its shapes, a strap on M8 or
# M9 or a via whose bottom or top layer is that of the shape. The M8 straps are reached only through the
# block's own vias from its M9 straps, so not every shape is touched.
set supply_ok 1
foreach name {VDD VSS} {
    set iterm [$block_inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        report_check supply_$name 0 "block pin $name is on no net"
        set supply_ok 0
        continue
    }
    set pin_shapes 0
    set touched_pins 0
    set touching_shapes 0
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[lsearch -exact $supply_layers [$layer getName]] < 0} continue
        incr pin_shapes
        set pin [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        set hits 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                foreach layer_name $layers {
                    if {[touching $pin [list $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} { incr hits }
                }
            }
        }
        if {$hits > 0} { incr touched_pins }
        incr touching_shapes $hits
    }
    # The top has no supply ports, so the grid is checked for being one piece without them.
    set grid_ok [expr {![catch {check_power_grid -net [$net getName] -dont_require_terminals \
        -error_file $out.$name.grid.rpt} grid_error]}]
    set pass [expr {$touched_pins > 0 && $grid_ok}]
    report_check supply_$name $pass "block $name on net [$net getName], $touched_pins of $pin_shapes M8/M9 pin shapes\
        touched by $touching_shapes top shapes, grid [expr {$grid_ok ? {connected} : {not connected}}]"
    if {!$pass} { set supply_ok 0 }
}

# SAVE
write_db $out.odb
write_def $out.def

if {[llength $failed] > 0} {
    puts "lef_readback: FAIL ([join $failed {, }])"
    error "lef_readback: the top can't use the abstract [file tail $block_lef]"
}
puts "lef_readback: PASS"
