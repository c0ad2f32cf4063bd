source flow/read_design.tcl
set corner $::env(CORNER)
set top $::env(TOP)

read_spef $::env(VIEWS_DIR)/${top}_$corner.spef
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only

# The model's comment names the registers that the func budgets count from, with their clock arrival from the
# block's clock pins at this corner. A top adds its own clock arrival at the pins.
set channel [open $::env(VIEWS_DIR)/${top}_func.sdc]
set references {}
foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\]\s+(?:-m(?:in|ax)\s+)?(?:-add_delay\s+)?-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] {
    lappend references [list $clock $name]
}
close $channel
set arrivals {}
foreach reference [lsort -unique $references] {
    lassign $reference clock name
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $pin] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "views: no clock arrival at the budget register $name"
    }
    lappend arrivals [format "%s from %s, reached %.3f ns early and %.3f ns late" $clock $name $early $late]
}
if {![llength $arrivals]} {
    error "views: the func constraints name no budget register"
}
set comment "$top at the $corner corner, func mode. Port budgets count from the clock of a register: [join $arrivals {; }]."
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
set empty {comment : "";}
set at [string first $empty $text]
if {$at < 0} {
    error "views: no empty library comment in the written model"
}
set text [string replace $text $at [expr {$at + [string length $empty] - 1}] "comment : \"$comment\";"]
set channel [open $::env(OUT_FILE) w]
puts -nonewline $channel $text
close $channel
