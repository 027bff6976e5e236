# VT RECOVERY
# The lanes make up the whole quad, and repair leaves them about 26% SLVT at global route, against 23% in the flat
# build, where the rest of the design dilutes them. From the cell with the most setup slack down, each SLVT cell
# takes its RVT twin and keeps it while every path through it and through its drivers keeps the recovery margin,
# until the share is down to its target. The twins have the same footprint, so no cell moves. Clock cells keep
# their threshold.
set db [ord::get_db]
set block [ord::get_db_block]

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap_slack {inst} {
    # the least slack through the cell and through the cells that drive it, whose load it changes
    set worst [output_slack $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { set worst [expr {min($worst, [output_slack [$driver getInst]])}] }
    }
    return $worst
}

set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
    incr cells
    if {$flavour ne "SL"} continue
    incr slvt
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set twin [$db findMaster [regsub {_SL$} [$master getName] _R]]
    if {$twin eq "NULL"} continue
    set slack [output_slack $inst]
    if {$slack > $vt_recovery_margin} { lappend candidates [list $slack $inst $twin] }
}
set before [expr {100.0 * $slvt / $cells}]
set limit [expr {int(floor($vt_recovery_target * $cells / 100.0))}]
set swapped 0
foreach item [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt <= $limit} break
    lassign $item slack inst twin
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[swap_slack $inst] < $vt_recovery_margin} {
        $inst swapMaster $master
        continue
    }
    incr slvt -1
    incr swapped
}
puts [format "vt_recovery: %d cells to RVT, SLVT %.1f%% to %.1f%% of %d cells" $swapped $before \
    [expr {100.0 * $slvt / $cells}] $cells]

# Setup is repaired again without threshold swaps, which would take the twins back, since the repair sizes every
# cell again for its own margin. Its margin is wider than the stage's, because the estimate on global routes read
# the weak delay cells that hold repair puts on long port nets 5.7 ps faster than extraction.
repair_timing -setup -setup_margin $vt_repair_margin -skip_vt_swap
