set corner $::env(CORNER)
set failures {}
set result [open $::env(RESULT_FILE) w]
proc report {text} {
    puts $text
    puts $::result $text
}
proc fail {text} {
    lappend ::failures $text
}

# LIMITS
set slack_tolerance 0.020          ;# ns between the model's port slack and the block's own

# TOP WITH THE MODEL
set prefix $::env(BLOCK_PREFIX)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
read_verilog $prefix.top.v
link_design $::env(TOP)_top

# CONSTRAINTS
# The block's constraints as its own timing read them. A budget that counts from a register's clock arrival
# counts here from the clock edge, moved by that register's arrival: late for setup and early for hold, as the
# timer takes it. The derates stay, since the model's output arcs carry none and its input checks need none.
set latency {}
set channel [open $prefix.latency]
foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^pin (\S+) early (-?[0-9.]+) late (-?[0-9.]+)$} $line -> pin early late]} {
        error "unparsed latency line '$line'"
    }
    dict set latency $pin [list $early $late]
}
close $channel

set channel [open $prefix.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set commands {}
set moved 0
set dropped 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {[regexp {^current_design\s} $line]} {
        incr dropped
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value before pin after]} {
        if {![dict exists $latency $pin]} {
            error "no latency for reference $pin"
        }
        if {[regexp {\-clock_fall} $line]} {
            error "budget from a falling clock edge: '$line'"
        }
        lassign [dict get $latency $pin] early late
        set sides [regexp -all -inline -- {-(?:min|max)\M} $line]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        foreach side $sides {
            set shift [expr {$side eq "-max" ? $late : $early}]
            set shifted [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
            set words [regsub -all -- {-(?:min|max)\M} "$before$after" ""]
            lappend commands "$command [format %.6f $shifted] $side $words"
        }
        incr moved
        continue
    }
    if {[regexp {get_(pins|cells|nets)} $line]} {
        error "constraint names an object inside the block: '$line'"
    }
    lappend commands $line
}
set top_sdc [file rootname $::env(RESULT_FILE)].sdc
set channel [open $top_sdc w]
puts $channel [join $commands \n]
close $channel
read_sdc $top_sdc
report "budgets moved by a register's arrival: $moved, lines left out: $dropped"

# PORT SLACK
proc slack_of {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) >= 1e30} {
        return none
    }
    return $value
}

set worst {setup {0 ""} hold {0 ""}}
set compared 0
set untimed 0
set named {clock 0 constant 0 unloaded 0}
set clock_names {}
set port_lines {}
set channel [open $prefix.slack]
foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {^port (\S+) (clock|constant|unloaded)$} $line -> name kind]} {
        dict incr named $kind
        if {$kind eq "clock"} {
            lappend clock_names $name
        }
        continue
    }
    if {[regexp {^port (\S+) limit setup (\S+) hold (\S+)$} $line -> name block_setup block_hold]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            fail "port $name of the block is missing at the top"
            continue
        }
        report [format "%s under a path limit without clock latency, not compared: setup %s ns with the model, %s ns in the block" $name [slack_of $port max] $block_setup]
        continue
    }
    if {![regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> name block_setup block_hold]} {
        error "unparsed slack line '$line'"
    }
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fail "port $name of the block is missing at the top"
        continue
    }
    foreach {side block_slack top_slack} [list setup $block_setup [slack_of $port max] hold $block_hold [slack_of $port min]] {
        if {$block_slack eq "none" && $top_slack eq "none"} {
            incr untimed
            continue
        }
        if {$block_slack eq "none" || $top_slack eq "none"} {
            fail "$name $side slack is $top_slack with the model and $block_slack in the block"
            continue
        }
        incr compared
        lappend port_lines [format "port %s %s %s model %.4f block %.4f" $name [get_property $port direction] $side $top_slack $block_slack]
        set difference [expr {$top_slack - $block_slack}]
        if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
            dict set worst $side [list $difference $name]
        }
        if {abs($difference) > $slack_tolerance} {
            fail [format "%s %s slack %.3f ns with the model, %.3f ns in the block" $name $side $top_slack $block_slack]
        }
    }
}
close $channel
report "port slacks compared: $compared, untimed in both: $untimed"
report "not compared: clock pins [dict get $named clock], pins under case analysis [dict get $named constant], inputs without loads [dict get $named unloaded]"
dict for {side item} $worst {
    lassign $item difference name
    report [format "largest %s difference %+.4f ns at %s" $side $difference $name]
}

# PORT FILE
if {[info exists ::env(PORT_FILE)]} {
    set channel [open $::env(PORT_FILE) w]
    puts $channel [join $port_lines \n]
    foreach name $clock_names {
        set pin [get_pins u_block/$name]
        puts $channel [format "clock %s early %.4f late %.4f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    puts $channel "end [llength $port_lines] ports [llength $clock_names] clocks"
    close $channel
}

# VERDICT
foreach text [lrange $failures 0 19] {
    report "  $text"
}
if {[llength $failures] > 20} {
    report "  and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
    report "FAIL views timing $corner: [llength $failures] port slacks differ by more than $slack_tolerance ns or are missing"
} else {
    report "PASS views timing $corner: every port slack within $slack_tolerance ns of the block"
}
close $result
exit [expr {[llength $failures] > 0}]
