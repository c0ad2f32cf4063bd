set constraints_after_parasitics 1
source flow/route_settings.tcl
source flow/read_design.tcl
source flow/extract.tcl

# TEST MODE ENDPOINTS
# The layout stages time func only. Hold and removal of a test mode are read here on the routed design, and the
# endpoints under the ECO margin go to a list for the ECO stage.
read_extraction 10_$::env(MODE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set record [open $::env(OUT_DIR)/10_$::env(MODE)_hold.txt w]
foreach corner {slow fast} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 100000 -endpoint_path_count 1 -format end}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(} $line -> pin required actual slack]} {
            puts $record "$pin $slack"
        }
    }
}
close $record
foreach spef [glob $::env(OUT_DIR)/10_$::env(MODE)_*.spef] {
    file delete $spef
}
