# SPARE CELLS
# Each band is cut into a grid of tiles small enough that no point of a tile lies farther than spare_reach
# from its centre along the routes, and a cluster of the spare mix goes as near each centre as free rows allow.
# A tile with no free rows (under a macro, its halo or a blockage) gets none.
set row_height 3.78
set site_width 0.48

# BANDS
set bands {}
set report [open $::env(OUT_DIR)/floorplan.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^band (\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> band x0 y0 x1 y1]} {
        dict set bands $band [list $x0 $y0 $x1 $y1]
    }
}
close $report
if {[dict size $bands] != [dict size $spare_clusters]} {
    error "spare cells: the floorplan report has bands [dict keys $bands], the settings [dict keys $spare_clusters]"
}

# CLUSTER
# The cells of a cluster fill two rows, each cell into the shorter one.
set cluster {}
set inputs 0
set ties 0
foreach {kind cell count} $spare_mix {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "spare cells: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster [list $kind $index $master]
    }
    if {$kind eq "tie"} {
        set ties $count
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
            incr inputs $count
        }
    }
}
if {$ties * $spare_tie_fanout < $inputs} {
    error "spare cells: $ties ties of fanout $spare_tie_fanout cannot hold $inputs inputs"
}
set row_widths {0.0 0.0}
set slots {}
foreach member [lsort -decreasing -real -index 0 [lmap member $cluster { list [microns [[lindex $member 2] getWidth]] $member }]] {
    lassign $member width cell
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lappend slots [list $cell $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_height}]

# FREE ROWS
# Row pieces left by the macro halos, keyed by their lower edge in database units, less every placement blockage:
# the spine, and both the free and the half-density strips at the table RAM's corner.
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc free_pieces {key} {
    if {![dict exists $::row_pieces $key]} {
        return {}
    }
    set y [microns $key]
    set pieces [lmap piece [dict get $::row_pieces $key] { lrange $piece 0 1 }]
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$y0 >= $y + $::row_height - 1e-6 || $y1 <= $y + 1e-6} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece left right
            if {$x1 <= $left || $x0 >= $right} {
                lappend cut $piece
                continue
            }
            if {$x0 > $left} {
                lappend cut [list $left $x0]
            }
            if {$x1 < $right} {
                lappend cut [list $x1 $right]
            }
        }
        set pieces $cut
    }
    return $pieces
}

proc shared_pieces {lower upper} {
    set shared {}
    foreach a $lower {
        foreach b $upper {
            set left [expr {max([lindex $a 0], [lindex $b 0])}]
            set right [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$right > $left} {
                lappend shared [list $left $right]
            }
        }
    }
    return $shared
}

# TILES
# The smallest grid whose tiles keep half their width plus half their height within the reach, less the
# distance from the cluster's centre to its farthest cell.
set tile_reach [expr {$spare_reach - $cluster_width / 2.0 - $row_height}]

proc tile_grid {width height} {
    set best {}
    for {set columns 1} {$columns <= 200} {incr columns} {
        set left [expr {$::tile_reach - $width / (2.0 * $columns)}]
        if {$left <= 0} continue
        set rows [expr {int(ceil($height / (2.0 * $left) - 1e-9))}]
        if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    return $best
}

proc on_grid {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# The free spot for a cluster whose centre lies nearest the tile's centre, inside the tile.
proc cluster_spot {x0 y0 x1 y1} {
    set target_x [expr {($x0 + $x1) / 2.0}]
    set target_y [expr {($y0 + $y1) / 2.0}]
    set core [$::block getCoreArea]
    set core_x [microns [$core xMin]]
    set best {}
    foreach key [lsort -integer [dict keys $::row_pieces]] {
        set y [microns $key]
        if {$y < $y0 - 1e-6 || $y + $::cluster_height > $y1 + 1e-6} continue
        foreach piece [shared_pieces [free_pieces $key] [free_pieces [expr {$key + [dbu $::row_height]}]]] {
            lassign $piece left right
            set left [expr {max($left, $x0)}]
            set right [expr {min($right, $x1)}]
            set low [expr {$core_x + ceil(($left - $core_x) / $::site_width - 1e-6) * $::site_width}]
            set high [expr {$core_x + floor(($right - $::cluster_width - $core_x) / $::site_width + 1e-6) * $::site_width}]
            if {$high < $low - 1e-6} continue
            set x [on_grid [expr {$target_x - $::cluster_width / 2.0}] $core_x $::site_width]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $::cluster_width / 2.0 - $target_x) + abs($y + $::row_height - $target_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $key]
            }
        }
    }
    return [lrange $best 1 2]
}

# CLOCK LEAVES
# A spare flop's clock pin joins the group root that clocks the nearest cell on a root, so that the tree builder
# hangs it on a local leaf. A flop with no clock would leave the timer's setup check unclean.
set root_loads {}
foreach driver $core_group_drivers {
    set net [[[$block findInst $driver] findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend root_loads [list [microns $x] [microns $y] $net]
        }
    }
}

proc nearest_root {x y} {
    set best {}
    foreach load $::root_loads {
        lassign $load load_x load_y net
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# PLACEMENT
# Every input but the clock is tied low, so a spare flop is held in reset. Outputs stay open. Spares are fixed,
# and all but the flops, which the tree builder must reconnect, are kept from repair with their tie nets.
set spare_count 0
dict for {band box} $bands {
    lassign $box band_x0 band_y0 band_x1 band_y1
    lassign [tile_grid [expr {$band_x1 - $band_x0}] [expr {$band_y1 - $band_y0}]] columns rows
    set tile_width [expr {($band_x1 - $band_x0) / $columns}]
    set tile_height [expr {($band_y1 - $band_y0) / $rows}]
    set placed 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {$band_x0 + $column * $tile_width}]
            set y0 [expr {$band_y0 + $row * $tile_height}]
            set spot [cluster_spot $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]
            if {![llength $spot]} continue
            lassign $spot x key
            set y [microns $key]
            set prefix spare_${band}_$placed
            set tie_nets {}
            for {set index 0} {$index < $ties} {incr index} {
                lappend tie_nets [odb::dbNet_create $block ${prefix}_low_$index]
            }
            set root [nearest_root [expr {$x + $cluster_width / 2.0}] [expr {$y + $row_height}]]
            set load 0
            set members {}
            foreach slot $slots {
                lassign $slot cell row_index offset
                lassign $cell kind index master
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                set row_key [expr {$key + $row_index * [dbu $row_height]}]
                $inst setOrient [lindex [dict get $row_pieces $row_key] 0 2]
                $inst setLocation [dbu [expr {$x + $offset}]] $row_key
                $inst setPlacementStatus FIRM
                if {$kind ne "flop"} {
                    lappend members $inst
                }
                if {$kind eq "tie"} {
                    [$inst findITerm L_LO] connect [lindex $tie_nets $index]
                    continue
                }
                if {$kind eq "flop"} {
                    [$inst findITerm CLK] connect $root
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                        $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
                        incr load
                    }
                }
            }

            # Pins connect only while the flag is clear.
            foreach item [concat $members $tie_nets] {
                $item setDoNotTouch 1
            }
            lappend keep_outs [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
            incr placed
            incr spare_count [llength $slots]
        }
    }
    puts "spare cells: band $band, $columns x $rows tiles, $placed clusters"
    if {$placed != [dict get $spare_clusters $band]} {
        lappend miscounts "band $band takes $placed clusters, the settings [dict get $spare_clusters $band]"
    }
}
if {[info exists miscounts]} {
    error "spare cells: [join $miscounts {; }]"
}
puts "spare cells: $spare_count cells"
