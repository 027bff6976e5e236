# One line a corner, so that logs of every stage can be compared by grep.
proc report_corner_slack {stage} {
    foreach corner $::lib_corners {
        puts [format "slack %s %s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
