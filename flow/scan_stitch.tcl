# SCAN STITCH
# The flops are cut into one vertical stripe a chain, of equal counts, from west to east. Each chain runs down the
# west half of its stripe and back up the east half, so that it starts and ends at its own pins on the north edge
# (up and back down where scan_edge puts the pins on the south edge).
# A synchronizer's stages stay together and in order, so that its first stage feeds only the second.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 4.0]

proc scan_input {inst} {
    set si [$inst findITerm SI]
    if {$si ne "NULL"} { return $si }
    set mux [[ord::get_db_block] findInst [$inst getName]_scan_mux]
    if {$mux eq "NULL"} { return "" }
    return [$mux findITerm A2]
}

proc data_source {iterm} {
    # the instance behind buffers and inverters that drives this pin
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# units of the chains: single flops, and synchronizers as one unit at their first stage
set sync_groups {}
set units {}
foreach inst [$block getInsts] {
    set si [scan_input $inst]
    if {$si eq ""} continue
    set name [$inst getName]
    if {[string match $sync_pattern $name]} {
        dict lappend sync_groups [regsub {\.[^.]*$} $name ""] $inst
    } else {
        lappend units [concat [inst_centre $inst] [list $inst]]
    }
}
dict for {prefix stages} $sync_groups {
    # order the stages by data flow: a stage whose D comes from no other stage is the first
    set ordered {}
    set left $stages
    while {[llength $left]} {
        set next ""
        foreach stage $left {
            set source [data_source [$stage findITerm D]]
            if {$source eq "" || [lsearch -exact $left $source] < 0 || $source eq $stage} { set next $stage; break }
        }
        if {$next eq ""} { error "scan_stitch: stages of $prefix form a loop" }
        lappend ordered $next
        set left [lsearch -all -inline -not -exact $left $next]
    }
    lappend units [concat [inst_centre [lindex $ordered 0]] [list $ordered]]
}

# stripes of equal counts, west to east
set units [lsort -integer -index 0 $units]
set total 0
foreach unit $units { incr total [llength [lindex $unit 2]] }
set chains {}
set per_chain [expr {double($total) / $scan_chains}]
set taken 0
set stripe {}
foreach unit $units {
    lappend stripe $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= [expr {round($per_chain * ([llength $chains] + 1))}] && [llength $chains] < $scan_chains - 1} {
        lappend chains $stripe
        set stripe {}
    }
}
lappend chains $stripe

proc serpentine {units band descending} {
    # bands of rows, alternating in x, taken from the top down or from the bottom up
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $unit]
    }
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    lmap item [lsort $order -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# wiring
set scan_out_nets {}
set index 0
foreach stripe $chains {
    set xs [lmap unit $stripe { lindex $unit 0 }]
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $stripe { if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit } }
    set flops {}
    set from_north [expr {$scan_edge eq "north"}]
    foreach unit [concat [serpentine $west $band $from_north] [serpentine $east $band [expr {!$from_north}]]] {
        foreach inst [lindex $unit 2] { lappend flops $inst }
    }

    # A chain that passes through a chain of a hardened block takes it in between two units, where the detour is
    # shortest. The block's own flops are not counted here.
    set links $flops
    set note ""
    if {[info exists scan_segments] && [dict exists $scan_segments $index]} {
        lassign [dict get $scan_segments $index] segment_name segment_chain
        set segment [$block findInst $segment_name]
        set segment_in [$segment findITerm "scan_in\[$segment_chain\]"]
        set segment_out [$segment findITerm "scan_out\[$segment_chain\]"]
        set stops [concat [list [pin_centre [$block findBTerm "scan_in\[$index\]"]]] \
            [lmap inst $flops { inst_centre $inst }] [list [pin_centre [$block findBTerm "scan_out\[$index\]"]]]]
        set into [pin_centre $segment_in]
        set from [pin_centre $segment_out]
        set best 0
        set best_detour ""
        for {set at 0} {$at <= [llength $flops]} {incr at} {
            if {$at > 0 && $at < [llength $flops]} {
                set earlier [[lindex $flops [expr {$at - 1}]] getName]
                set later [[lindex $flops $at] getName]
                if {[string match $sync_pattern $earlier] && [string match $sync_pattern $later]
                    && [regsub {\.[^.]*$} $earlier ""] eq [regsub {\.[^.]*$} $later ""]} continue
            }
            set before [lindex $stops $at]
            set after [lindex $stops [expr {$at + 1}]]
            set detour [expr {[distance $before $into] + [distance $from $after] - [distance $before $after]}]
            if {$best_detour eq "" || $detour < $best_detour} { set best $at; set best_detour $detour }
        }
        set links [linsert $flops $best [list $segment $segment_chain]]
        set note " and ${segment_name}'s chain $segment_chain after $best of them"
    }

    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $source
    }
    foreach inst $links {
        if {[llength $inst] == 2} {
            lassign $inst segment segment_chain
            set segment_in [$segment findITerm "scan_in\[$segment_chain\]"]
            set segment_out [$segment findITerm "scan_out\[$segment_chain\]"]
            set tied [$segment_in getNet]
            if {$tied ne "NULL"} {
                $segment_in disconnect
                lappend scan_out_nets $tied
            }
            $segment_in connect $source
            set source [$segment_out getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block [$segment getName]_scan_out_$segment_chain]
                $segment_out connect $source
            }
            continue
        }
        set si [scan_input $inst]
        $si disconnect
        $si connect $source
        set qn [$inst findITerm QN]
        set source [$qn getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$inst getName]_scan_q]
            $qn connect $source
        }
    }

    set scan_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_port getNet]
    if {$tied ne "NULL"} {
        $scan_port disconnect
        lappend scan_out_nets $tied
    }
    $scan_port connect $source
    puts "scan_stitch: chain $index has [llength $flops] flops$note"
    incr index
}

# the tie cells that held scan_out, and the blocks' scan_in, low
foreach net [lsort -unique $scan_out_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
