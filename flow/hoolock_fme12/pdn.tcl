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
