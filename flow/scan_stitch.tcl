# SCAN GROUPS
# Clock leaves are whole: a clock gate with everything it clocks, an ungated flop or memory, or all clk_axi
# flops together, which stay on their own root in scan group 0. Leaves are first cut into groups of equal flop
# count from north to south. Ungated flops then move across the group borders until the groups are equal, and
# a leaf outside group 0 moves to its group's root.
proc driver_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "scan: no clock root $name"
    }
    set iterm [$inst findITerm X]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[string map {. _} $name]_clock"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Scan flops below a clock net, through clock gates.
proc leaf_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend flops {*}[leaf_flops $gated]
            }
        }
    }
    return $flops
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set group_nets [lmap name $core_group_drivers { driver_net $name }]
set root_net [lindex $group_nets 0]
set axi_flops [leaf_flops [driver_net $axi_group_driver]]

# Each leaf: y, clock pin, flops, and whether it is a single ungated flop.
set leaves {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set single 0
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set flops [leaf_flops [[$inst findITerm GCLK] getNet]]
    } elseif {[is_scan_flop $inst]} {
        set flops [list $inst]
        set single 1
    } else {
        set flops {}
    }
    set members [expr {[llength $flops] ? $flops : [list $inst]}]
    lappend leaves [list [lindex [centre $members] 1] $iterm $flops $single]
}
set leaves [lsort -real -decreasing -index 0 $leaves]

set total [llength $axi_flops]
foreach leaf $leaves {
    incr total [llength [lindex $leaf 2]]
}
set target {}
for {set group 0} {$group < $scan_groups} {incr group} {
    lappend target [expr {$total / $scan_groups + ($group < $total % $scan_groups)}]
}

set leaf_group {}
set count [lrepeat $scan_groups 0]
lset count $axi_scan_group [llength $axi_flops]
set group 0
set counted [llength $axi_flops]
for {set index 0} {$index < [llength $leaves]} {incr index} {
    set flops [lindex $leaves $index 2]
    while {$group < $scan_groups - 1 && $counted >= ($group + 1) * $total / double($scan_groups)} {
        incr group
    }
    lappend leaf_group $group
    lset count $group [expr {[lindex $count $group] + [llength $flops]}]
    incr counted [llength $flops]
}

# Leaves are sorted north to south, so the ungated flops nearest a border are taken from its end of the group.
for {set group 0} {$group < $scan_groups - 1} {incr group} {
    set excess [expr {[lindex $count $group] - [lindex $target $group]}]
    while {$excess != 0} {
        set from [expr {$excess > 0 ? $group : $group + 1}]
        set to [expr {$excess > 0 ? $group + 1 : $group}]
        set order [expr {$excess > 0 ? [lreverse [lsearch -all -exact $leaf_group $from]] : [lsearch -all -exact $leaf_group $from]}]
        set moved_one 0
        foreach index $order {
            if {[lindex $leaves $index 3]} {
                lset leaf_group $index $to
                lset count $from [expr {[lindex $count $from] - 1}]
                lset count $to [expr {[lindex $count $to] + 1}]
                set moved_one 1
                break
            }
        }
        if {!$moved_one} {
            error "scan: no ungated flop left to balance groups $from and $to"
        }
        set excess [expr {[lindex $count $group] - [lindex $target $group]}]
    }
}

set group_flops [lrepeat $scan_groups {}]
lset group_flops $axi_scan_group $axi_flops
set moved 0
for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] y iterm flops
    set group [lindex $leaf_group $index]
    lset group_flops $group [concat [lindex $group_flops $group] $flops]
    if {$group != 0} {
        $iterm disconnect
        $iterm connect [lindex $group_nets $group]
        incr moved
    }
}

# SCAN CHAINS
# Each group feeds two chains, its west and east halves, from scan_in[2g + c] to scan_out[2g + c]. A chain runs
# through its flops in strips of four rows from south to north, alternating direction. A chain never ends on the
# first stage of a synchronizer, because the scan output would then load that stage.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[string map {. _ \[ _ \] _ $ _} [$inst getName]]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

set strip [dbu [expr {4 * 3.78}]]
set record [open $::env(OUT_DIR)/scan_chains.rpt w]
for {set group 0} {$group < $scan_groups} {incr group} {
    set placed {}
    foreach inst [lindex $group_flops $group] {
        lassign [centre [list $inst]] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -real -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set halves [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
    for {set side 0} {$side < $scan_chains_per_group} {incr side} {
        set chain [expr {$group * $scan_chains_per_group + $side}]
        set ordered {}
        foreach item [lindex $halves $side] {
            lassign $item x y inst
            set row [expr {int($y / $strip)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $row $key $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $ordered]] { lindex $item 2 }]
        if {![llength $ordered]} {
            error "scan: chain $chain has no flops"
        }
        for {set last [expr {[llength $ordered] - 1}]} {$last > 0 && [string match *first_stage* [[lindex $ordered $last] getName]]} {incr last -1} {}
        if {$last != [llength $ordered] - 1} {
            set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
        }
        if {[string match *first_stage* [[lindex $ordered end] getName]]} {
            error "scan: chain $chain can only end on a synchronizer's first stage"
        }

        set scan_in [port_net "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        foreach inst $ordered {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
        }

        set scan_out [port_net "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
        puts $record "chain $chain group $group flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
    }
}
close $record
puts "scan: $total flops in $scan_groups groups, $moved clock leaves moved, chains in scan_chains.rpt"
