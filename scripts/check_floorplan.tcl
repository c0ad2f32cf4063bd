source flow/settings.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# LIMITS
# The die area limit is the specification's, read from the limits file.
set limits_file signoff/$::env(TOP).limits.toml
set limits [open $limits_file]
regexp {figure = "die_area_um2"[^\n]*\nmax = ([0-9.e+]+)} [read $limits] -> die_area_limit
close $limits
if {![info exists die_area_limit]} {
    error "check_floorplan: no die_area_um2 goal in $limits_file"
}
# Buffering and repair may raise the planned utilization by a few points.
set utilization_limit [expr {$core_utilization + 0.06}]
set band_limit [expr {$band_density + 0.05}]
set chain_spread 0.01
set row_height_dbu [expr {round(3.78 * $dbu)}]
set site_width_dbu [expr {round(0.48 * $dbu)}]
set grid_x {}
set grid_y {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    lappend grid_x [lindex $origin 0]
    lappend grid_y [lindex $origin 1]
}
set grid_x [tcl::mathfunc::min {*}$grid_x]
set grid_y [tcl::mathfunc::min {*}$grid_y]

# MACROS
set core [$block getCoreArea]
set macro_boxes {}
set halo_boxes {}
set macro_area 0.0
set halo [expr {round($macro_halo * $dbu)}]
foreach {role name} $macro_rows {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "macro $name is missing"
        continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $macro_boxes {
        if {[overlap $outline [lrange $other 1 end]]} {
            fail "macro $name overlaps [lindex $other 0]"
        }
    }
    lappend macro_boxes [list $name {*}$outline]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$inst getOrient] ne [dict get $macro_orientation $role]} {
        fail "macro $name is turned [$inst getOrient], the plan has [dict get $macro_orientation $role]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {([$box xMin] - $grid_x) % $site_width_dbu || ([$box yMin] - $grid_y) % $row_height_dbu} {
        fail "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) is off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [dict size $macro_rows]} {
    fail "the design holds $macro_count macros, the plan [dict size $macro_rows]"
}

# KEEP-OUTS
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spine_blockages 0
foreach box $blockage_boxes {
    set width [microns [expr {[lindex $box 2] - [lindex $box 0]}]]
    if {$width >= $spine_width && $width < $spine_width + 0.48} {
        incr spine_blockages
    }
}
if {$spine_blockages < 4} {
    fail "the spine has $spine_blockages placement blockages, the plan 4"
}

set cell_area 0.0
set cells {}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
    foreach keep_out [concat $halo_boxes $blockage_boxes] {
        if {[overlap $outline $keep_out]} {
            if {[incr intruders] <= 5} {
                fail "cell [$inst getName] lies in a macro halo or a blockage"
            }
            break
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro halos or blockages"
}

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization > $utilization_limit} {
    fail [format "utilization %.3f is over %.3f" $utilization $utilization_limit]
}
set die [$block getDieArea]
set outline [lmap value [list 0 0 {*}$die_size {*}$core_box] { expr {round($value * $dbu)} }]
set drawn [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$drawn ne $outline} {
    fail "die and core are [lmap value $drawn { microns $value }], the fixed outline [concat 0 0 $die_size $core_box]"
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$die_area > $die_area_limit} {
    fail [format "die area %.0f um2 is over %.0f um2" $die_area $die_area_limit]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.05} {
    fail [format "the core's aspect is %.2f, the plan %.2f" $aspect $core_aspect]
}

# Each band's density counts the cells whose centres lie in it over the band less its macros, halos and blockages.
set report [open $::env(FLOORPLAN_REPORT)]
set bands {}
foreach line [split [read $report] \n] {
    if {[regexp {^band\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name x0 y0 x1 y1]} {
        lappend bands $name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
}
close $report
if {![llength $bands]} {
    fail "no band edges in $::env(FLOORPLAN_REPORT)"
}
# Free area is the row area inside the band, less the placement blockages on it.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc shared_area {box others} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach other $others {
        lassign $other k0 l0 k1 l1
        set width [expr {min($x1, $k1) - max($x0, $k0)}]
        set height [expr {min($y1, $l1) - max($y0, $l0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + [microns $width] * [microns $height]}]
        }
    }
    return $area
}
foreach {name box} $bands {
    lassign $box x0 y0 x1 y1
    set placed 0.0
    foreach cell $cells {
        lassign $cell x y area
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set placed [expr {$placed + $area}]
        }
    }
    set free 0.0
    foreach row $row_boxes {
        lassign $row r0 s0 r1 s1
        set piece [list [expr {max($x0, $r0)}] [expr {max($y0, $s0)}] [expr {min($x1, $r1)}] [expr {min($y1, $s1)}]]
        if {[lindex $piece 0] >= [lindex $piece 2] || [lindex $piece 1] >= [lindex $piece 3]} continue
        set free [expr {$free + [shared_area $piece [list $piece]] - [shared_area $piece $blockage_boxes]}]
    }
    if {$free <= 1.0} {
        puts [format "band %-11s no free area, %8.0f um2 of cells" $name $placed]
        continue
    }
    set density [expr {$placed / $free}]
    puts [format "band %-11s density %.3f (%8.0f um2 of cells over %8.0f um2)" $name $density $placed $free]
    # The register rows keep only slivers at their ends, which are reported but not held to the band limit.
    if {$density > $band_limit && ![string match register_* $name]} {
        fail [format "band %s is %.3f full, over %.3f" $name $density $band_limit]
    }
}

# PINS AND LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {side bases} $side_ports {
    set layer [dict get $pin_layer_side $side]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set base [regsub {\[\d+\]$} $name ""]
        if {$base ni $bases} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    fail "pin $name is on [[$box getTechLayer] getName], not $layer"
                }
                set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
                if {$edge ne $side} {
                    fail "pin $name is on the $edge edge, not the $side edge"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "signal pin [$bterm getName] is above $top_signal_layer"
            }
        }
    }
}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
    fail "the signal layers $signal_layers reach past $top_signal_layer"
}
foreach {side nets} $tap_sides {
    foreach net_name [lsort -unique $nets] {
        set wanted [llength [lsearch -all -exact $nets $net_name]]
        set found 0
        set bterm [$block findBTerm $net_name]
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set on_edge [expr {$side eq "north" ? [$box yMax] >= [$die yMax] : [$box yMin] <= [$die yMin]}]
                    if {$on_edge && [[$box getTechLayer] getName] eq "TopMetal2"} {
                        incr found
                    }
                }
            }
        }
        if {$found != $wanted} {
            fail "$net_name has $found TopMetal2 taps on the $side edge, the plan $wanted"
        }
    }
}

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers and inverters, flop by flop, to its scan input.
# Every flop of a chain must hang on one clock root, and that root must be the chain's group.
set inversions 0
proc driver_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            return [list none ""]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_inv_* $master]} {
            incr ::inversions
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list cell $inst [[$source getMTerm] getName]]
    }
    return [list none ""]
}

set root_group {}
for {set group 0} {$group < [llength $core_group_drivers]} {incr group} {
    dict set root_group [lindex $core_group_drivers $group] $group
}
dict set root_group $axi_group_driver $axi_scan_group

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "cell"} {
            return ""
        }
        if {[dict exists $::root_group [$driver getName]]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

set chain_lengths {}
set chained {}
set chain_count [expr {$scan_groups * $scan_chains_per_group}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $scan_chains_per_group}]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_out\[$chain\]"
        continue
    }
    lassign [driver_of [$bterm getNet]] kind inst pin
    set length 0
    set ends_well 1
    while {$kind eq "cell"} {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $pin ne "Q"} {
            fail "chain $chain passes [$inst getName]/$pin, which is no scan flop output"
            set ends_well 0
            break
        }
        if {$length == 0 && [string match *first_stage* [$inst getName]]} {
            fail "chain $chain ends on a synchronizer's first stage [$inst getName]"
        }
        set root [clock_root $inst]
        if {$root eq "" || [dict get $root_group $root] != $group} {
            fail "chain $chain of group $group holds [$inst getName], clocked from [expr {$root eq "" ? "no root" : $root}]"
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] stands in two chains"
            set ends_well 0
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        lassign [driver_of [[$inst findITerm SCD] getNet]] kind inst pin
    }
    if {$ends_well && ($kind ne "port" || $inst ne "scan_in\[$chain\]")} {
        fail "chain $chain does not start at scan_in\[$chain\]"
    }
    lappend chain_lengths $length
    puts "chain $chain group $group flops $length inverters $inversions"
    set inversions 0
}

# Spare flops are on no chain.
set scan_flops 0
set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[dict exists $chained [$inst getName]]} {
            fail "spare flop [$inst getName] stands in chain [dict get $chained [$inst getName]]"
        }
        incr spare_flops [string match sg13g2_sdf* [[$inst getMaster] getName]]
        continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            if {[incr unchained] <= 5} {
                fail "scan flop [$inst getName] is in no chain"
            }
        }
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] is no scan flop"
    }
}
puts "scan flops $scan_flops, spare flops on no chain $spare_flops"
if {[llength $chain_lengths] == $chain_count && [tcl::mathfunc::min {*}$chain_lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$chain_lengths]) / [tcl::mathfunc::min {*}$chain_lengths] - 1}]
    if {$spread > $chain_spread} {
        fail [format "chain lengths differ by %.1f%%" [expr {100 * $spread}]]
    }
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check: passed"
