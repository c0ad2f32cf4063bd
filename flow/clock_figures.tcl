# CLOCK FIGURES
# Each root is a group mux or the clk_axi mux. Sinks are found below it through the tree's buffers and inverters,
# and a sink's latency is the timer's early and late arrival of the rising edge at its pin.
proc clock_roots {} {
    set roots {}
    set group 0
    foreach driver $::core_group_drivers {
        lappend roots group$group clk_core $driver
        incr group
    }
    lappend roots clk_axi clk_axi $::axi_group_driver
    return $roots
}

proc root_net {driver} {
    return [[[$::block findInst $driver] findITerm X] getNet]
}

proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

proc sink_latency {corner pin clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock figures: no rising $clock arrival at [get_full_name $pin] ($corner)"
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {ROOT,CORNER {sink early late ...}}
proc clock_latencies {} {
    set found {}
    foreach {root clock driver} [clock_roots] {
        foreach sink [clock_sinks [root_net $driver]] {
            set pin [get_pins $sink]
            foreach corner {slow fast} {
                dict lappend found $root,$corner [list $sink {*}[sink_latency $corner $pin $clock]]
            }
        }
    }
    return $found
}

# clk_axi against the clk_core registers of the host, which are the other side of every crossing, by the mean of
# early and late arrivals.
proc axi_offset {latencies corner} {
    set host {}
    foreach root {group0 group1 group2 group3} {
        foreach sink [dict get $latencies $root,$corner] {
            if {[string match u_host.* [lindex $sink 0]]} {
                lappend host [mean [lrange $sink 1 2]]
            }
        }
    }
    set axi [lmap sink [dict get $latencies clk_axi,$corner] { mean [lrange $sink 1 2] }]
    return [expr {[mean $axi] - [mean $host]}]
}

# clk_axi against group 0 below their muxes, the two trees that scan_clk0 reaches at once in shift.
proc axi_tree_offset {latencies corner} {
    set below {}
    foreach {root clock driver} [list group0 clk_core [lindex $::core_group_drivers 0] clk_axi clk_axi $::axi_group_driver] {
        set sinks [lmap sink [dict get $latencies $root,$corner] { mean [lrange $sink 1 2] }]
        lappend below [expr {[mean $sinks] - [mean [sink_latency $corner [get_pins $driver/X] $clock]]}]
    }
    return [expr {[lindex $below 1] - [lindex $below 0]}]
}

proc write_clock_figures {file_name} {
    set latencies [clock_latencies]
    set report [open $file_name w]
    puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s" root corner sinks early late latest skew]
    foreach {root clock driver} [clock_roots] {
        foreach corner {slow fast} {
            set sinks [dict get $latencies $root,$corner]
            set lates [lmap sink $sinks { lindex $sink 2 }]
            set earlies [lmap sink $sinks { lindex $sink 1 }]
            puts $report [format "%-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $root $corner [llength $sinks] \
                [tcl::mathfunc::min {*}$earlies] [mean $lates] [tcl::mathfunc::max {*}$lates] \
                [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
        }
    }
    foreach corner {slow fast} {
        puts $report [format "clk_axi against clk_core at the host, %s: %+.3f ns" $corner [axi_offset $latencies $corner]]
    }
    close $report
    return $latencies
}
