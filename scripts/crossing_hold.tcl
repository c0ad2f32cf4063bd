set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)
file delete -force $report_file

# INPUTS
# Every input is looked for before the design is read, so a missing one fails at once.
foreach file [concat $::env(CORNER_LIBS) $::env(LEF_FILES) [list $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
    if {![file readable $file]} {
        error "crossing hold $corner: cannot read $file"
    }
}

source scripts/read_block.tcl

# CROSSINGS
# The worst hold path from each clock to the other, then the worst hold of the whole block. The report is
# written to a scratch name and moved into place only at the end, so a session that stops early leaves none.
set partial $report_file.partial
set channel [open $partial w]
puts $channel "corner $corner"
puts $channel "layout $::env(DEF_FILE)"
puts $channel "parasitics $::env(SPEF_FILE)"
puts $channel "constraints $::env(SDC_FILE)"
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    puts $channel "crossing $from $to"
    with_output_to_variable text [list report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                                          -format full -digits 3]
    puts $channel [string trim $text]
}
puts $channel "whole block"
with_output_to_variable text [list report_worst_slack -min -digits 3]
puts $channel [string trim $text]
puts $channel "end of report"
close $channel
file rename -force $partial $report_file
