source flow/read_design.tcl
set corner $::env(CORNER)
set top $::env(TOP)

read_spef $::env(VIEWS_DIR)/${top}_$corner.spef
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only

# The model's comment gives the mean clock arrival at the registers, from which the port budgets count. It is
# counted from the clock pins, since the model has no driver on them.
source /opt/signoff/sdc.tcl
set arrivals [lmap clock {clk_core clk_axi} { format "%s %.3f ns" $clock [mean_clock_arrival $clock] }]
set comment "$top at the $corner corner, func mode. Mean clock arrival at the registers from the clock pins: [join $arrivals {, }]."
if {[info exists ::env(MODEL_NOTE)]} {
    append comment " $::env(MODEL_NOTE)"
}
puts "views: $comment"

set draft $::env(OUT_FILE).draft
write_timing_model -library_name ${top}_$corner -cell_name $top $draft
set channel [open $draft]
set text [read $channel]
close $channel
file delete $draft
if {![regsub -line {^(\s*comment : )"";$} $text "\\1\"$comment\";" text]} {
    error "views: no empty library comment in the written model"
}
set channel [open $::env(OUT_FILE) w]
puts -nonewline $channel $text
close $channel
