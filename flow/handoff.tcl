source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set out_dir $::env(FLOW_OUT)
set lib_corners [list $corner]
source flow/libs.tcl
read_db $::env(FLOW_IN)

# CONSTRAINTS
# The hand-off SDC leaves out the clock port's driving cell, which would otherwise be counted into every arc
# of the timing view. The test ports are left free as in the layout flow, so that scan_en and test_mode get
# arcs too; in functional operation the top holds them low.
set ::clock_tree_built 1
set ::flow_test_free 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The view is timed on the sign-off extraction of this corner, which is also the SPEF handed off. The flow's own
# extraction leaves the via resistance to a guess and couples less, and put the clock 10 ps early at SS.
# A level's views are first written before its sign-off run, on the flow's extraction or, for the early views of
# a placed database, on estimated wires.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    set spef $out_dir/${design}_$corner.spef
    file copy -force $::env(FLOW_SPEF) $spef
    read_spef $spef
} elseif {[info exists ::env(FLOW_ESTIMATE)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# TIMING VIEW
# One corner a session, since a session with several loaded gives every view the slow clock-to-output.
set lib_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file

# The model carries no leakage, so the corner's total is added to the cell in the file's own unit.
set leakage [lindex [sta::design_power [sta::cmd_corner]] 2]
set fh [open $lib_file]
set text [read $fh]
close $fh
if {![regexp {leakage_power_unit : 1(\w?)W} $text -> prefix]} { error "handoff: no leakage_power_unit in $lib_file" }
set scale [dict get {"" 1 m 1e3 u 1e6 n 1e9 p 1e12 f 1e15} $prefix]
set at [string first "cell (\"$design\")" $text]
if {$at < 0} { error "handoff: no cell $design in $lib_file" }
set at [string first "\{" $text $at]
set leakage_line "\n    cell_leakage_power : [format %.1f [expr {$leakage * $scale}]];"
set text [string range $text 0 $at]$leakage_line[string range $text $at+1 end]
set fh [open $lib_file w]
puts -nonewline $fh $text
close $fh
puts "handoff: $corner leakage [format %.3e $leakage] W"

# ABSTRACT
# Every layer in use is blocked over the whole die, and each pin shape is then cut out of its own layer with
# the spacing that wide metal needs around it (72 nm on M4 to M7), since the top's router takes the blockage as
# wide metal. With the minimum spacing it left spacing errors at every pin it reached.
if {$corner eq $setup_corner} {
    set lef_file $out_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set windows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set gap [$layer getSpacing [$die dx]]
                dict lappend windows [$layer getName] [odb::newSetFromRect [expr {[$box xMin] - $gap}] \
                    [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
            }
        }
    }

    set fh [open $lef_file]
    set lines [split [read $fh] "\n"]
    close $fh
    set out {}
    set in_obs 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend out $line
            if {[dict exists $windows $layer]} {
                set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
                foreach window [dict get $windows $layer] { set cover [odb::subtractSet $cover $window] }
                foreach rect [odb::getRectangles $cover] {
                    set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                        expr {double($value) / $units}
                    }]
                    lappend out "     RECT  [join $corners { }] ;"
                }
            }
            continue
        }
        if {$in_obs && [dict exists $windows $layer] && [regexp {^\s*RECT } $line]} continue
        lappend out $line
    }
    set fh [open $lef_file w]
    puts -nonewline $fh [join $out "\n"]
    close $fh
    puts "handoff: pins cut out of the blockage on [lsort [dict keys $windows]]"
}
