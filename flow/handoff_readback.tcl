source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set lib_corners [list $corner]
source flow/libs.tcl
set kind $::env(FLOW_READBACK)

# DESIGN
# flat: the routed block on the sign-off extraction. top: a top that holds the block as one cell of its timing
# view, with no wires of its own.
if {$kind eq "flat"} {
    read_db $::env(FLOW_IN)
    read_spef $::env(FLOW_SPEF)
} else {
    read_liberty $::env(FLOW_VIEW)
    read_verilog $::env(FLOW_IN)
    link_design hoolock_fme_top
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [get_clocks core_clk]

# PORT GROUPS
set groups {
    win_ {in {win_tvalid win_tlast win_tuser win_tdata[*]} out win_tready}
    mb_ {in {mb_tvalid mb_tlast mb_tuser mb_tdata[*]} out mb_tready}
    cmd_ {in {cmd_valid cmd_data[*]} out cmd_ready}
    res_ {in res_ready out {res_valid res_last res_data[*]}}
}

# The worst slack, and the clock reconvergence credit that its path takes, in ps
proc worst {side ports delay} {
    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "handoff_readback: no $delay path [expr {$side eq "from" ? "from" : "to"}] $ports" }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] [$path crpr] }]] 0]
    format "%.2f crpr %.2f" {*}[lmap value $worst { expr {1e12 * $value} }]
}

set fh [open $::env(FLOW_OUT) a]
dict for {group sides} $groups {
    foreach {direction ports} $sides {
        set side [expr {$direction eq "in" ? "from" : "to"}]
        set line "$corner $kind $group $direction setup [worst $side $ports max] hold [worst $side $ports min]"
        puts $fh $line
        puts "handoff_readback: $line"
    }
}

# REFERENCE
# The flat run also gives the arrival of the register that the hand-off SDC references, which the top's
# outside clock takes as its latency.
if {$kind eq "flat"} {
    set sdc [open $::env(FLOW_SDC)]
    regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $sdc] -> reference
    close $sdc
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $reference]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "handoff_readback: no clock arrival at $reference"
    }
    puts $fh "$corner flat reference $reference early $early late $late"
}
close $fh
