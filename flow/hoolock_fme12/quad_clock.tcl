# QUAD CLOCK PINS
# A quad's own tree takes its clock pin to its registers, so the pin must be reached earlier than the top's
# registers by that insertion delay. The tree builder takes it from the timing views and hangs the pins early.
# Here the balance is measured at the slow corner, from the view's insertion at the slew that the pins see, on the
# pins' estimated arrival less the excess that extraction showed on the long wire to them.
proc view_table {file kind} {
    # the rising clock tree path of one kind, as pairs of clock slew and delay; a scalar holds for every slew
    set fh [open $file]
    set text [read $fh]
    close $fh
    set pattern "timing_type : $kind;"
    append pattern {\s+cell_rise\((\w+)\) \{\s+values\("([-0-9.,]+)"}
    if {![regexp $pattern $text -> template values]} { error "cts: no $kind in $file" }
    set values [split $values ,]
    if {$template eq "scalar"} { return [list 0.0 [lindex $values 0]] }
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([-0-9.,]+)"}
    if {![regexp $pattern $text -> slews]} { error "cts: no template $template in $file" }
    set pairs {}
    foreach slew [split $slews ,] value $values { lappend pairs $slew $value }
    return $pairs
}

proc interpolate {pairs x} {
    set last_x ""
    foreach {table_x table_y} $pairs {
        if {$last_x ne "" && $x <= $table_x} {
            return [expr {$last_y + ($table_y - $last_y) * ($x - $last_x) / ($table_x - $last_x)}]
        }
        set last_x $table_x
        set last_y $table_y
    }
    return $last_y
}

proc view_insertion {slew} {
    # the midpoint of the view's earliest and latest clock tree path at the slow corner, on which a quad's
    # registers centre
    set file [string map [list @CORNER@ $::setup_corner] [lindex $::block_views 0]]
    set early [interpolate [view_table $file min_clock_tree_path] $slew]
    set late [interpolate [view_table $file max_clock_tree_path] $slew]
    expr {($early + $late) / 2.0}
}

proc corner_middle {pin} {
    # midway between the early and late rising arrival at the slow corner, as the clock report takes it
    with_output_to_variable text { report_arrival -scene $::setup_corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2.0}
}

proc hang_wire {} {
    # the distance in um from the hanging buffer to the driver of its input, or 0 with no such buffer
    set buffer [[ord::get_db_block] findInst clkbuf_quads_hang]
    if {$buffer eq "NULL"} { return 0.0 }
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0.0 }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [[$buffer findITerm A] getAvgXY] found x y
    ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

proc quad_pins {} {
    # each quad's clock pin with its arrival and slew at the slow corner, and the quads' centre on their views
    estimate_parasitics -placement
    set pins {}
    set centres {}
    foreach inst $::quads {
        set pin [get_pins [$inst getName]/clk]
        set arrival [expr {[corner_middle $pin] - $::quad_hang_excess * [hang_wire]}]
        set slew [get_property $pin slew_max_rise]
        lappend pins [list [$inst getName] $arrival $slew]
        lappend centres [expr {$arrival + [view_insertion $slew]}]
    }
    list $pins [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTERS
# The mean is taken over every twentieth register.
set quads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $quad_master} { lappend quads $inst }
}
if {[llength $quads] == 0} { error "cts: no instance of $quad_master" }
set registers {}
set index 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || $ref eq $quad_master} continue
    if {[incr index] % 20 == 0} { lappend registers [corner_middle $pin] }
}
if {[llength $registers] == 0} { error "cts: no register timed for the quads" }
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

# HANGING
# The quads' pins come to this script off the tree (see the tree script), or, where it left them on it, hung by
# the tree builder early by their views' insertion. At a larger outline the builder once hung both on one leaf
# with the top's registers (342 ps from the root, a slew of 219 ps), so that the quads' registers came 122 ps
# after the top's. Pins off the tree, or left late like that, are driven by a buffer of their own between them,
# which hangs on the tree net that brings the quads' registers nearest the top's. A tree net left without a load
# goes, with its driver.
proc drop_dangling {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
        if {[llength [$net getBTerms]] > 0} { return }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}
set old_net [[[lindex $quads 0] findITerm clk] getNet]
set off_tree [expr {$old_net eq "NULL"}]
foreach inst $quads {
    if {([[$inst findITerm clk] getNet] eq "NULL") != $off_tree} { error "cts: only some quads' clock pins are on a net" }
}
if {!$off_tree} { lassign [quad_pins] pins centre }
if {$off_tree || $centre > $register_mean + $quad_clock_tolerance} {
    set hang_master [[ord::get_db] findMaster $quad_delay_buffer]
    set hang_buffer [odb::dbInst_create $block $hang_master clkbuf_quads_hang]
    set hang_net [odb::dbNet_create $block clknet_quads_hang]
    $hang_net setSigType CLOCK
    set xs {}
    set ys {}
    foreach inst $quads {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {!$off_tree} { $pin disconnect }
        $pin connect $hang_net
    }
    if {!$off_tree} { drop_dangling $old_net }
    set hang_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set hang_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    [$hang_buffer findITerm Y] connect $hang_net
    $hang_buffer setLocation $hang_x $hang_y
    $hang_buffer setPlacementStatus PLACED
    # The tree nets driven within reach of the buffer that arrive early enough are tried in turn, those first whose
    # arrival and distance should bring the quads' pins nearest their target.
    set target [expr {$register_mean - [view_insertion $quad_hang_slew]}]
    set reach [ord::microns_to_dbu $quad_hang_reach]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $hang_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $hang_x) + abs($y - $hang_y)}]
        if {$distance > $reach} continue
        set arrival [corner_middle [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        # the buffer and the wire to it, at the pace that a first trial measured
        set guess [expr {$arrival + $quad_hang_pace * [ord::dbu_to_microns $distance]}]
        if {$arrival < $target} { lappend candidates [list $arrival $distance $net [expr {abs($guess - $target)}]] }
    }
    set candidates [lrange [lsort -real -increasing -index 3 $candidates] 0 [expr {$quad_hang_candidates - 1}]]
    if {[llength $candidates] == 0} { error "cts: no tree net within reach arrives early enough to hang the quads on" }
    set best ""
    foreach candidate $candidates {
        lassign $candidate arrival distance net guess
        [$hang_buffer findITerm A] connect $net
        lassign [quad_pins] trial_pins trial_centre
        [$hang_buffer findITerm A] disconnect
        puts [format "cts: trial %s at %.1f ps, %.1f um away: quads centre %.1f ps" [$net getName] $arrival \
            [ord::dbu_to_microns $distance] $trial_centre]
        # an early net can be brought later by the delay buffers below, a late one not
        set late [expr {$trial_centre > $register_mean + $quad_clock_tolerance}]
        if {$best eq "" || $late < $best_late || ($late == $best_late && \
                abs($trial_centre - $register_mean) < abs($best_centre - $register_mean))} {
            set best $net
            set best_late $late
            set best_centre $trial_centre
            set best_distance $distance
        }
    }
    [$hang_buffer findITerm A] connect $best
    puts [format "cts: the quads hang on %s, %.1f um from their buffer, which centres their registers at %.1f ps" \
        [$best getName] [ord::dbu_to_microns $best_distance] $best_centre]
}

# DELAY
# Early pins get a chain of delay buffers between their net and themselves, halfway between the two pins, while
# each brings the quads nearer the registers. The buffer that leaves them further than before is taken out again.
set delay_master [[ord::get_db] findMaster $quad_delay_buffer]
set delays 0
lassign [quad_pins] pins centre
while {$centre < $register_mean && $delays < 20} {
    set net [[[lindex $quads 0] findITerm clk] getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_quads_delay_$delays]
    set delayed [odb::dbNet_create $block clknet_quads_delay_$delays]
    $delayed setSigType CLOCK
    set xs {}
    set ys {}
    foreach inst $quads {
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne $net} { error "cts: the quads' clock pins are on different nets" }
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        $pin disconnect
        $pin connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lassign [quad_pins] later_pins later_centre
    if {abs($later_centre - $register_mean) >= abs($centre - $register_mean)} {
        foreach inst $quads {
            [$inst findITerm clk] disconnect
            [$inst findITerm clk] connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        lassign [quad_pins] pins centre
        break
    }
    set pins $later_pins
    set centre $later_centre
    incr delays
}

# REPORT
foreach pin $pins {
    lassign $pin name arrival slew
    puts [format "cts: %s/clk at %.1f ps less the excess, with a slew of %.1f ps, its registers near %.1f ps by the view" \
        $name $arrival $slew [expr {$arrival + [view_insertion $slew]}]]
}
puts [format "cts: at %s the quads' registers centre at %.1f ps and the top's registers' mean is %.1f ps, with %d delay buffers" \
    $setup_corner $centre $register_mean $delays]
if {abs($centre - $register_mean) > $quad_clock_tolerance} {
    error [format "cts: the quads' registers centre %.1f ps from the top's registers, more than %.1f ps" \
        [expr {$centre - $register_mean}] $quad_clock_tolerance]
}
