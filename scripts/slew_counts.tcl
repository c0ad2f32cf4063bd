set thresholds {0.5 0.75}

# DESIGN
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
# The timer must have run before pin properties are read, or the read crashes.
sta::worst_slack_cmd max

set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        }
    }
}

# SLEW BY PIN
# The worst of rise and fall at each pin, under the late derate.
set counts [lmap threshold $thresholds { list $threshold 0 0 0 }]
set pins 0
set worst {}
set worst_clock {0 -}
set worst_macro {0 -}
foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr pins
    set clock [sta::is_clock $pin]
    set macro [dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]
    set index 0
    foreach entry $counts {
        lassign $entry threshold all clock_pins macro_pins
        if {$slew > $threshold} {
            lset counts $index [list $threshold [incr all] [expr {$clock_pins + $clock}] [expr {$macro_pins + $macro}]]
        }
        incr index
    }
    lappend worst [list $slew [get_full_name $pin]]
    if {$clock && $slew > [lindex $worst_clock 0]} {
        set worst_clock [list $slew [get_full_name $pin]]
    }
    if {$macro && $slew > [lindex $worst_macro 0]} {
        set worst_macro [list $slew [get_full_name $pin]]
    }
}
if {!$pins} {
    error "slew counts: no pin has a slew"
}

set report [open $::env(RESULT_FILE) w]
puts $report "slew, $::env(DEF_FILE) with $::env(SPEF_FILE), $pins pins read"
puts $report [format "%-10s %8s %8s %8s" above pins clock macro]
foreach entry $counts {
    puts $report [format "%-10s %8d %8d %8d" "[lindex $entry 0] ns" {*}[lrange $entry 1 end]]
}
puts $report [format "worst clock pin  %6.3f %s" {*}$worst_clock]
puts $report [format "worst macro pin  %6.3f %s" {*}$worst_macro]
puts $report "worst pins:"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    puts $report [format "  %6.3f %s" {*}$entry]
}
close $report
