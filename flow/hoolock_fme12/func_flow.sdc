source constraints/func.sdc

# TEST ENABLE
# With scan_en free, the flow would time the enable's tree at the functional period. Across this die it reaches the
# clock gates' test enables up to 290 ps late behind their early gated clocks, and the quads' own enable trees leave
# the wire to their pins no time at all. Either miss stopped the repair of every other path. Sign-off holds scan_en
# low in functional mode and times it in shift mode, so the flow leaves its setup to sign-off and keeps its hold.
if {$test_free} {
    set_false_path -setup -from [get_ports scan_en]
}
