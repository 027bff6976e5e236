source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set lib_corners [list $corner]
source flow/libs.tcl
read_db $::env(FLOW_IN)

# CONSTRAINTS
# With FLOW_SLEW the clock port has no driver and takes the slews that the driver gave in the first run, which
# is how the timing view sees it.
set ::clock_tree_built 1
if {[info exists ::env(FLOW_TEST_FREE)]} { set ::flow_test_free 1 }
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
set kind driven
if {[info exists ::env(FLOW_SLEW)]} {
    lassign $::env(FLOW_SLEW) slew_min slew_max
    set_input_transition -min $slew_min [get_ports clk]
    set_input_transition -max $slew_max [get_ports clk]
    set kind view
}

# SINK ARRIVALS
# The mean is taken over the registers, midway between early and late, as the port budgets count from it. The
# earliest early and the latest late arrival also cover the SRAM clock pins.
set sinks [all_registers -clock_pins -edge_triggered]
set earliest 1e9
set latest -1e9
set total 0.0
set registers 0
foreach pin $sinks {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "handoff_clock: no rising clock arrival at [get_full_name $pin]"
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set total [expr {$total + ($early + $late) / 2}]
    incr registers
}

# REPORT
set port [get_ports clk]
set line [format "%s %s sinks %d earliest %.2f latest %.2f registers %d mean %.2f slew %.2f %.2f" $corner $kind \
    [llength $sinks] $earliest $latest $registers [expr {$total / $registers}] \
    [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
set fh [open $::env(FLOW_OUT) a]
puts $fh $line
close $fh
puts "handoff_clock: $line"
