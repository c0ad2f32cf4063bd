source flow/route_settings.tcl
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set views $::env(VIEWS_DIR)
set top $::env(TOP)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the top routes no wire across it.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# NETLISTS
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v

# TYPICAL PARASITICS
# The nominal rules, unscaled. The slow and fast files scale it as the final stage's own corner files do.
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${top}_typ.spef

# SCAN CHAINS
# Each chain is followed from its scan_in pin through the scan data pins to its scan_out pin, across the
# buffers, inverters and delay cells that repair put on the way. A flop is marked inverted where an odd number of
# inverters lies between it and the scan_in pin.
proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc passes_through {inst} {
    return [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The next scan data pin or scan_out pin that the net reaches, with the inversions on the way.
proc next_stop {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + [inverts $inst]}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "views: net [$net getName] reaches [llength $found] scan data or scan_out pins, not one"
    }
    return [lindex $found 0]
}

proc flop_clocks {inst} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    return [lsort -unique [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]]
}

set trace [open $::env(CHAIN_TRACE) w]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set flops {}
    set clocks {}
    set inversions 0
    set net [$scan_in getNet]
    while 1 {
        lassign [next_stop $net] kind stop steps
        incr inversions $steps
        if {$kind eq "port"} break
        lappend flops [list $stop [expr {$inversions % 2}]]
        lappend clocks {*}[flop_clocks $stop]
        set net [[$stop findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "views: [$stop getName] ends chain $chain with no Q net"
        }
        if {[llength $flops] > [llength [$block getInsts]]} {
            error "views: chain $chain runs in a loop"
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "views: chain $chain is clocked by '$clocks' in shift, not by one scan clock"
    }
    puts $trace "chain $chain scan_in [$scan_in getName] scan_out $stop clock $clocks inversions $inversions flops [llength $flops]"
    foreach item $flops {
        lassign $item inst inverted
        puts $trace "flop [$inst getName] inverted $inverted"
    }
    puts "views: chain $chain from [$scan_in getName] to $stop, [llength $flops] flops on $clocks"
    incr chain
}
close $trace
if {$chain == 0} {
    error "views: no scan_in pin"
}
