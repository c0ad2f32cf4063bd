# SLACK AND LIMITS BY CORNER
# The worst paths of each corner go to the stage's reports, and the worst endpoints and limits to the log.
proc report_corners {stage} {
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/${stage}_setup_$corner.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/${stage}_hold_$corner.rpt
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1
        report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout
    }
}
