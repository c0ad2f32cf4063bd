# PORT BUDGETS IN TEST MODES
# In shift and capture every port is timed against the scan clock of the group whose registers it reaches,
# so the scan script's grouping decides the clock and these procs find it by query.
set ::budget_reference {}

proc group_reference {clock} {
    if {![dict exists $::budget_reference $clock]} {
        dict set ::budget_reference $clock [at_mean_arrival $clock]
    }
    return [dict get $::budget_reference $clock]
}

proc port_clocks {port} {
    set clocks {}
    if {[get_property $port direction] eq "input"} {
        set pins {}
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end]]
        }
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    return [expr {[llength $clocks] ? $clocks : [list scan_clk0]}]
}

proc budget_ports {ports direction budget} {
    foreach port [get_ports $ports] {
        set clocks [port_clocks $port]
        set add {}
        foreach clock $clocks {
            set_${direction}_delay {*}[group_reference $clock] -max $budget {*}$add $port
            set_${direction}_delay {*}[group_reference $clock] -min 0.0 -add_delay $port
            set add -add_delay
        }
        if {$direction ne "input"} continue
        foreach launch $clocks {
            set others [lsearch -all -inline -not -exact $clocks $launch]
            if {![llength $others]} continue
            # A port that reaches several groups meets each group's edge on its own, since the tester sets it
            # against every group's clock. From one group's budget to another group's registers it is bound
            # by one scan period only, and its hold is checked against its own group.
            set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -through $port -to [get_clocks $others]
            set_false_path -hold -from [get_clocks $launch] -through $port -to [get_clocks $others]
        }
    }
}
