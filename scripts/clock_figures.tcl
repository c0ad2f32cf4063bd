source flow/settings.tcl
set mode $::env(MODE)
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
proc figure {name value unit} {
    set shown $value
    if {$unit ne ""} {
        set shown [format %.3f $value]
    }
    report [format "%-44s %9s %s" "${name}_$::mode\_$::corner" $shown $unit]
}

# LIMITS
set insertion_limit 3.0
set group_skew_limit 0.6
set edge_gap_limit 2.0
set axi_offset_limit 0.2
set tree_fanout_limit 32   ;# a root that drives more sinks than this has no tree

# DESIGN
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "read from $::env(SPEF_FILE)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CLOCK LEAVES BY ROOT
# Each register clock pin belongs to the group mux it hangs under, found by walking the clock nets from the mux
# outputs through buffers, inverters and clock gates.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc walk {net root} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        # The database keeps the escapes of bus brackets in names, the timer does not.
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[dict exists $::sinks $name]} {
            if {[dict exists $::root_of $name]} {
                fail "clock pin $name hangs under [dict get $::root_of $name] and $root"
            }
            dict set ::root_of $name $root
            dict set ::is_flop $name [expr {![[$inst getMaster] isBlock]}]
            continue
        }
        if {[dict exists $::registers [string map {\\ {}} [$inst getName]]] && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            walk [$output getNet] $root
        }
    }
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout > $::widest_fanout} {
        set ::widest_fanout $fanout
        set ::widest_net [$net getName]
    }
}

# The tree builder may copy a root mux; a copy serves the same group.
set roots {}
foreach root [concat $core_group_drivers [list $axi_group_driver]] {
    lappend roots $root $root
    foreach inst [$block getInsts] {
        if {[string match "clone_*_[string map {. _} $root]" [$inst getName]]} {
            lappend roots [$inst getName] $root
        }
    }
}
set root_of {}
set is_flop {}
set widest_fanout 0
set widest_net ""
foreach {driver root} $roots {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        fail "clock root $driver is missing"
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        fail "clock root $driver drives nothing"
        continue
    }
    walk $net $root
}
set clocked {}
foreach name [dict keys $sinks] {
    dict set clocked [file dirname $name] 1
}
set register_count [dict size $registers]
if {[dict size $clocked] != $register_count} {
    fail "[expr {$register_count - [dict size $clocked]}] of $register_count registers have no clock at their clock pin"
}
set orphans [expr {[dict size $sinks] - [dict size $root_of]}]
if {$orphans} {
    fail "$orphans register clock pins hang under no group mux"
}
if {$widest_fanout > $tree_fanout_limit} {
    fail "no clock tree: $widest_net drives $widest_fanout pins"
}

# Flops only: macro clock pins join the insertion delay but not the skew.
proc is_flop {name} {
    return [dict get $::is_flop $name]
}
proc arrival {name kind} {
    set value [get_property [dict get $::sinks $name] $kind]
    if {![string is double -strict $value]} {
        fail "no $kind arrival at $name"
        return 0.0
    }
    return $value
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

report "clock figures: mode $mode, corner $corner, [dict size $root_of] clock pins, widest clock net $widest_fanout pins, parasitics $parasitics"

# FUNCTIONAL MODE
if {$mode eq "func"} {
    set core_late {}
    set host_core_late {}
    set axi_late {}
    dict for {name root} $root_of {
        set late [arrival $name arrival_max_rise]
        if {$root eq $axi_group_driver} {
            lappend axi_late $late
            continue
        }
        lappend core_late $late
        if {[string match u_host.* $name] && [is_flop $name]} {
            lappend host_core_late $late
        }
    }
    if {![llength $core_late] || ![llength $axi_late] || ![llength $host_core_late]} {
        fail "func: clk_core or clk_axi reaches no register, or no host flop is on clk_core"
    } else {
        set insertion [tcl::mathfunc::max {*}$core_late]
        figure clk_core_insertion_max [tcl::mathfunc::max {*}$core_late] ns
        figure clk_core_insertion_mean [mean $core_late] ns
        figure clk_axi_insertion_mean [mean $axi_late] ns
        figure clk_core_host_insertion_mean [mean $host_core_late] ns
        set offset [expr {[mean $axi_late] - [mean $host_core_late]}]
        figure clk_axi_minus_core_at_host $offset ns
        if {$corner eq "slow" && $insertion > $insertion_limit} {
            fail "clk_core insertion delay [format %.3f $insertion] ns is over $insertion_limit ns"
        }
        if {abs($offset) > $axi_offset_limit} {
            fail "clk_axi arrives [format %.3f $offset] ns from clk_core at the host band, over $axi_offset_limit ns"
        }
    }
}

# SHIFT MODE
# Group g rises at 10g ns and falls 5 ns later. Each edge reaches the group's flops over a window from the
# earliest early arrival to the latest late one, and windows of different groups must stay apart.
if {$mode eq "shift"} {
    set windows {}
    set worst_skew 0.0
    for {set group 0} {$group < $scan_groups} {incr group} {
        set late_rise {}
        set early_rise {}
        set late_fall {}
        set early_fall {}
        dict for {name root} $root_of {
            set in_group [expr {$root eq [lindex $core_group_drivers $group] || ($group == $axi_scan_group && $root eq $axi_group_driver)}]
            if {!$in_group || ![is_flop $name]} continue
            lappend late_rise [arrival $name arrival_max_rise]
            lappend early_rise [arrival $name arrival_min_rise]
            lappend late_fall [arrival $name arrival_max_fall]
            lappend early_fall [arrival $name arrival_min_fall]
        }
        if {![llength $late_rise]} {
            fail "shift group $group has no flops"
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$late_rise] - [tcl::mathfunc::min {*}$late_rise]}]
        figure group${group}_flops [llength $late_rise] ""
        figure group${group}_skew $skew ns
        figure group${group}_rise_window_start [tcl::mathfunc::min {*}$early_rise] ns
        figure group${group}_rise_window_end [tcl::mathfunc::max {*}$late_rise] ns
        if {$skew > $group_skew_limit} {
            fail "shift group $group skew [format %.3f $skew] ns is over $group_skew_limit ns"
        }
        set worst_skew [expr {max($worst_skew, $skew)}]
        lappend windows [list [tcl::mathfunc::min {*}$early_rise] [tcl::mathfunc::max {*}$late_rise] $group rise]
        lappend windows [list [tcl::mathfunc::min {*}$early_fall] [tcl::mathfunc::max {*}$late_fall] $group fall]
    }
    figure group_skew_max $worst_skew ns
    if {[llength $windows] == 2 * $scan_groups} {
        set windows [lsort -real -index 0 $windows]
        set period 40.0
        set least_gap inf
        set least_pair ""
        for {set index 0} {$index < [llength $windows]} {incr index} {
            set this [lindex $windows $index]
            set next_index [expr {($index + 1) % [llength $windows]}]
            set next [lindex $windows $next_index]
            set start [lindex $next 0]
            if {$next_index == 0} {
                set start [expr {$start + $period}]
            }
            if {[lindex $this 2] == [lindex $next 2]} continue
            set gap [expr {$start - [lindex $this 1]}]
            if {$gap < $least_gap} {
                set least_gap $gap
                set least_pair "group [lindex $this 2] [lindex $this 3] to group [lindex $next 2] [lindex $next 3]"
            }
        }
        figure edge_separation_min $least_gap ns
        report "least separation: $least_pair"
        if {$least_gap < $edge_gap_limit} {
            fail "shift edges of $least_pair are [format %.3f $least_gap] ns apart, under $edge_gap_limit ns"
        }
    }
}

# VERDICT
foreach text $failures {
    report "FAIL clock $mode $corner: $text"
}
if {![llength $failures]} {
    report "PASS clock $mode $corner"
}
close $result
if {[llength $failures]} {
    exit 1
}
