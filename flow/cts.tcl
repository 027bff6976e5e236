source flow/settings.tcl
set out $::env(FLOW_OUT)

# DESIGN
set lib_corners $repair_corners
source flow/libs.tcl
source flow/corner_slack.tcl
read_db $::env(FLOW_IN)
set ::flow_test_free 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# SRAM CLOCK PINS
# The tree builder would put SRAMs that share a net with registers on a macro tree of their own, clocked far from
# the registers. Such clock pins come off the net here and go onto the register tree next to each SRAM once it is
# built. An SRAM alone behind its own clock gate keeps its net.
set block [ord::get_db_block]
set sram_clocks {}
set flop_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] >= 0} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        set others 0
        foreach sink [$net getITerms] {
            if {$sink ne $pin && [$sink isInputSignal]} { incr others }
        }
        if {$others == 0} continue
        dict set sram_clocks $inst [$net getName]
        $pin disconnect
    } elseif {[$master isSequential]} {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { dict set flop_clocks $inst [[$pin getNet] getName] }
    }
}

# HARDENED BLOCK CLOCK PINS
# A hardened block's registers lie behind its own tree, so the builder would balance its clock pin early by that
# insertion and set the whole tree later to reach it: the quads of q04 put the top's registers 34 ps later than
# those of q03 did. The pins come off the net here, the tree is built over the level's own sinks, and the
# block's script hangs them on that tree at the arrival that centres the block's registers on the level's.
set block_clock_nets {}
if {[info exists block_clock_script]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [lsearch -exact $macro_masters [$master getName]] >= 0} continue
        set pin [$inst findITerm clk]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "cts: no clock net at [$inst getName]/clk" }
        dict set block_clock_nets $inst [[$pin getNet] getName]
        $pin disconnect
    }
}

# TREE
clock_tree_synthesis -root_buf $cts_root -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_options

# Each SRAM gets a buffer of its own beside its clock pin, driven from the level above the nearest leaf, so that
# its pin load stays off the registers of that leaf.
set sram_buffer [[ord::get_db] findMaster $cts_sram_buffer]
foreach {sram net_name} $sram_clocks {
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    set leaves {}
    dict for {flop name} $flop_clocks {
        if {$name eq $net_name} { dict set leaves [[$flop findITerm CLK] getNet] 1 }
    }
    foreach leaf [dict keys $leaves] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
    }
    if {$best eq ""} { error "cts: no register tree on [$sram getName]'s clock $net_name" }
    set parent [[[$best getInst] findITerm A] getNet]
    set unit [regsub {[./]u_macro$} [$sram getName] ""]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$unit]
    set net [odb::dbNet_create $block clknet_sram_$unit]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set orient [$sram getOrient]
    $buffer setLocation [expr {int($pin_x) + ($orient eq "R0" ? -[ord::microns_to_dbu 3] : [ord::microns_to_dbu 1])}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$sram getName] hangs on [$parent getName] by [$buffer getName]"
}
# HARDENED BLOCKS
if {[info exists block_clock_script]} { source $block_clock_script }
global_connect
detailed_placement

# TREE ALONE
# The SDC is read again so that the port budgets count from the built tree. The slack here, before any repair,
# is what the trial tree of earlier runs measured.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack tree
report_checks -path_delay max -group_path_count 20 -format end -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corner_slack repaired
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# SAVE
write_db $out.odb
write_def $out.def
write_verilog $out.v
