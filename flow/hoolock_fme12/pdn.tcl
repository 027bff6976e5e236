# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps on M8 and M9 are the top's supply pins. Over the quads, which block every layer up to M7, only the
# M8 and M9 mesh runs.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8} {
    lassign [set [string tolower $layer]_strap] width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# M9 PAIRS
# Each SRAM takes a VDD and VSS pair of M9 straps along its middle, because the drop peaks at the macros' own pins.
# The rest of the core, the quads too, takes pairs at the mesh pitch, kept clear of those. A pair is placed by
# the centre of its VDD strap.
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
lassign $m9_strap m9_width m9_pitch m9_offset
set m9_pair [expr {2 * $m9_width + $m9_gap}]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set pairs {}
foreach column [lsort -unique -real -index 0 $columns] {
    lassign $column lx ux
    set middle [expr {($lx + $ux) / 2.0}]
    set start [expr {min(max($middle - ($m9_width + $m9_gap) / 2.0, $core_x0 + $m9_width / 2.0), $core_x1 - $m9_pair)}]
    if {[llength $pairs] > 0 && $start < [lindex $pairs end] + $m9_pair + $m9_gap} continue
    lappend pairs $start
}
set fixed $pairs
for {set x [expr {$core_x0 + $m9_offset}]} {$x + $m9_pair <= $core_x1} {set x [expr {$x + $m9_pitch}]} {
    set clear 1
    foreach start $fixed {
        if {abs($x - $start) < $m9_pitch / 2.0} { set clear 0 }
    }
    if {$clear} { lappend pairs $x }
}
foreach start [lsort -real $pairs] {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {$core_x1 - $core_x0}] -spacing $m9_gap \
        -offset [expr {$start - $core_x0}] -number_of_straps 1 -starts_with POWER
}
puts "pdn: M9 pairs at [join [lmap start [lsort -real $pairs] { format %.2f $start }] {, }] um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays between these straps break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' rails run on M4 and take the M5 straps that cross them. The grid's halo stays two rows inside the
# rows' halo, so that the first rail beside a macro still meets the core straps.
set grid_halo [expr {$macro_halo - 0.54}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width [lindex $macro_m5_strap 0] -pitch [lindex $macro_m5_strap 1] \
    -offset [lindex $macro_m5_strap 2]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# QUAD GRID
# A quad's supply pins are its M7 straps, which the top's M8 straps cross.
define_pdn_grid -name quads -macro -cells $quad_master -voltage_domains CORE \
    -halo [list $quad_halo $quad_halo $quad_halo $quad_halo]
add_pdn_connect -grid quads -layers {M7 M8}

pdngen

# RAIL ENDS
# The rows stop at each macro's halo, and a rail could run on up to 5.4 um past the last M5 strap of its net. On
# t03o a clock buffer at such an end beside the statistics table read 16.4 mV on VSS, against 9.8 mV elsewhere,
# while its VDD strap stood 1 um from the end. Where a net's last strap stands further than this from a row end
# beside an SRAM (um), the grid is built again with one more strap of that net just inside the end. The quads'
# edges are left alone, since their west edge takes the broadcast's 1,320 pins.
set rail_end_reach 1.35
set rail_end_inset 0.3
set block [ord::get_db_block]
lassign $m5_strap m5_width m5_pitch m5_offset
set straps {}
foreach net_name {VDD VSS} {
    dict set straps $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {abs([ord::dbu_to_microns [$box getDX]] - $m5_width) > 0.001} continue
            dict lappend straps $net_name [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set feeds {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set ly [ord::dbu_to_microns [$box yMin]]
    set uy [ord::dbu_to_microns [$box yMax]]
    foreach {end side} [list [expr {$lx - $macro_halo}] -1 [expr {$ux + $macro_halo}] 1] {
        if {$end <= $core_x0 + $rail_end_reach || $end >= $core_x1 - $rail_end_reach} continue
        foreach net_name {VDD VSS} {
            set nearest ""
            foreach strap [dict get $straps $net_name] {
                lassign $strap x y0 y1
                if {$y0 > $ly || $y1 < $uy || ($x - $end) * $side < 0} continue
                set distance [expr {abs($x - $end)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest ne "" && $nearest <= $rail_end_reach} continue
            dict set feeds [list $end $side $net_name] 1
        }
    }
}

# Each new strap keeps clear of every strap already there, stepping further in from the end where one is close.
set taken [concat {*}[dict values $straps]]
set placed {}
# Macros stacked in a column share their ends, and a strap runs the core's height.
foreach feed [dict keys $feeds] {
    lassign $feed end side net_name
    set x [expr {$end + $side * $rail_end_inset}]
    foreach step {0 1 2 3 4} {
        set clear 1
        foreach strap $taken {
            if {abs([lindex $strap 0] - $x) < $m5_width + 0.2} { set clear 0 }
        }
        if {$clear} break
        set x [expr {$x + $side * $rail_end_inset}]
    }
    if {!$clear} { error "pdn: no room for a $net_name strap at the rail end at $end um" }
    lappend taken [list $x 0 0]
    lappend placed [list $x $net_name]
}
if {[llength $placed] > 0} {
    pdngen -ripup
    foreach feed $placed {
        lassign $feed x net_name
        add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch [expr {$core_x1 - $core_x0}] -nets $net_name \
            -offset [expr {$x - $core_x0}] -number_of_straps 1
    }
    pdngen
}
puts "pdn: [llength $placed] straps at rail ends: [join [lmap feed $placed { format "%s %.3f" [lindex $feed 1] [lindex $feed 0] }] {, }]"
