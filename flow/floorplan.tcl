source flow/read_design.tcl

# UNIT AREAS
# Named cells carry their unit in the first part of the name. Unnamed logic takes the unit of the cells it drives.
proc unit_band {unit} {
    foreach {band patterns} $::band_units {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                return $band
            }
        }
    }
    return middle
}

set scan_area {}
foreach {plain scan} $scan_swap {
    set master [[ord::get_db] findMaster $scan]
    dict set scan_area $plain [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set band_of {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$inst getName]
    if {![string match _* $name]} {
        dict set band_of $name [unit_band [join [lrange [split $name .] 0 1] .]]
    }
}

for {set pass 0} {$pass < 30} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $band_of $name] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set load_name [[$load getInst] getName]
                if {$load_name ne $name && [dict exists $band_of $load_name]} {
                    dict set band_of $name [dict get $band_of $load_name]
                    set changed 1
                    break
                }
            }
            if {[dict exists $band_of $name]} break
        }
    }
    if {!$changed} break
}

set band_area [dict create host 0 west 0 east 0 seq0 0 seq1 0 south 0 middle 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $scan_area [$master getName]]} {
        set area [dict get $scan_area [$master getName]]
    } else {
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set band [expr {[dict exists $band_of $name] ? [dict get $band_of $name] : "middle"}]
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
    set cell_area [expr {$cell_area + $area}]
}

# MACRO SIZES
set macro_inst {}
set macro_area 0.0
foreach {role name} $macro_rows {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: macro $name is not in the netlist"
    }
    dict set macro_inst $role $inst
    set master [$inst getMaster]
    dict set macro_width $role [microns [$master getWidth]]
    dict set macro_height $role [microns [$master getHeight]]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $macros] != [dict size $macro_inst]} {
    error "floorplan: the netlist holds [llength $macros] macros, the plan places [dict size $macro_inst]"
}

# CORE AND BANDS
# The core is fixed. Logic bands are sized for the band density, and what is left of the height is spread over
# the logic bands. The cells must still fit at that density, or the outline no longer holds them.
set row_height 3.78
set site_width 0.48
lassign $die_size die_width die_height
lassign $core_box margin_x margin_y core_right core_top
set core_width [expr {$core_right - $margin_x}]
set core_height [expr {$core_top - $margin_y}]
proc up_to {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc down_to {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
puts [format "floorplan: core %.2f x %.2f um, utilization %.3f" $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set register_row [up_to [dict get $macro_height register_ram_0a] $row_height]
set program_row [up_to [dict get $macro_height program_ram_0] $row_height]
set register_pair [expr {[dict get $macro_width register_ram_0a] + $spine_width + [dict get $macro_width register_ram_0b]}]

set west_width [up_to [expr {[dict get $band_area west] / ($side_band_density * $core_height) + $macro_halo}] $site_width]
set east_width [up_to [expr {[dict get $band_area east] / ($side_band_density * $core_height) + $macro_halo}] $site_width]
set middle_width [expr {$core_width - $west_width - $east_width}]
set open_width [expr {$middle_width - [dict get $macro_width program_ram_0] - [dict get $macro_width data_ram_0]}]

set host_height [expr {[dict get $band_area host] / ($band_density * $middle_width) + $macro_halo}]
set seq_least 0.0
foreach seq {seq0 seq1} {
    set open_area [expr {($open_width - 2 * $macro_halo - $spine_width) * $program_row}]
    set need [expr {([dict get $band_area $seq] / $band_density - $open_area) / $middle_width + 2 * $macro_halo}]
    set seq_least [expr {max($seq_least, $need, 3 * $macro_halo)}]
}
set fixed_middle [expr {([dict get $macro_width table_ram] + 2 * $macro_halo) * ([dict get $macro_height table_ram] + $macro_halo)
    + ([dict get $macro_width tooth_ram] + 2 * $macro_halo) * ([dict get $macro_height tooth_ram] + $macro_halo)}]
set middle_height [expr {max(([dict get $band_area middle] / $band_density + $fixed_middle) / $middle_width + $macro_halo,
    [dict get $macro_height table_ram] + 3 * $macro_halo)}]
set south_height [expr {max($south_band_least, [dict get $band_area south] / ($band_density * $middle_width) + $macro_halo)}]
set stacked [expr {$host_height + 2 * $register_row + 2 * $seq_least + 2 * $program_row + $middle_height + $south_height}]

if {$middle_width < $register_pair + 2 * $macro_halo
        || $middle_width < [dict get $macro_width table_ram] + [dict get $macro_width tooth_ram] + 2 * $macro_halo
        || $open_width < $spine_width + 2 * $macro_halo} {
    error [format "floorplan: the side bands leave %.1f um for the middle, too little for the macro rows" $middle_width]
}
if {$stacked > $core_height} {
    error [format "floorplan: the bands need %.1f um of height at density %.2f, the fixed core has %.1f" \
        $stacked $band_density $core_height]
}

# The height left over goes to the logic bands in proportion to their least heights, on whole rows, and the
# middle band takes what rounding leaves.
set spare [expr {$core_height - $stacked}]
set logic_least [expr {$host_height + 2 * $seq_least + $middle_height + $south_height}]
set grow [expr {1.0 + $spare / $logic_least}]
set host_height [down_to [expr {$host_height * $grow}] $row_height]
set seq_height [down_to [expr {$seq_least * $grow}] $row_height]
set south_height [down_to [expr {$south_height * $grow}] $row_height]
set middle_height [expr {$core_height - $host_height - 2 * $register_row - 2 * $seq_height - 2 * $program_row - $south_height}]

# Band edges from the south, in core coordinates.
set y 0.0
foreach {band height} [list south $south_height register_1 $register_row seq1 $seq_height program_1 $program_row \
        middle $middle_height program_0 $program_row seq0 $seq_height register_0 $register_row host $host_height] {
    dict set band_bottom $band $y
    dict set band_top $band [expr {$y + $height}]
    set y [expr {$y + $height}]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set left [expr {$margin_x + $west_width}]
set right [expr {$left + $middle_width}]
set pair_left [expr {$left + floor(($middle_width - $register_pair) / 2 / $site_width) * $site_width}]
set spine_left [expr {$pair_left + [dict get $macro_width register_ram_0a]}]
set spine_right [expr {$margin_x + [up_to [expr {$spine_left + $spine_width - $margin_x}] $site_width]}]
proc core_y {band edge} {
    return [expr {$::margin_y + [dict get [set ::band_$edge] $band]}]
}
proc below {y height} {
    return [expr {$::margin_y + floor(($y - $height - $::margin_y) / $::row_height + 1e-6) * $::row_height}]
}
proc left_of {x width} {
    return [expr {$::margin_x + floor(($x - $width - $::margin_x) / $::site_width + 1e-6) * $::site_width}]
}

set macro_place [dict create \
    register_ram_0a [list $pair_left [core_y register_0 bottom]] \
    register_ram_0b [list [expr {$spine_right}] [core_y register_0 bottom]] \
    program_ram_0   [list $left [core_y program_0 bottom]] \
    data_ram_0      [list [left_of $right [dict get $macro_width data_ram_0]] [below [core_y program_0 top] [dict get $macro_height data_ram_0]]] \
    table_ram       [list $left [below [core_y middle top] [dict get $macro_height table_ram]]] \
    tooth_ram       [list [left_of $right [dict get $macro_width tooth_ram]] [below [core_y middle top] [dict get $macro_height tooth_ram]]] \
    program_ram_1   [list $left [core_y program_1 bottom]] \
    data_ram_1      [list [left_of $right [dict get $macro_width data_ram_1]] [core_y program_1 bottom]] \
    register_ram_1a [list $pair_left [core_y register_1 bottom]] \
    register_ram_1b [list [expr {$spine_right}] [core_y register_1 bottom]]]

dict for {role place} $macro_place {
    set inst [dict get $macro_inst $role]
    place_macro -macro_name [$inst getName] -location $place -orientation [dict get $macro_orientation $role] -exact
    $inst setPlacementStatus FIRM
}

# Every macro must lie in the core on the row and site grid and clear of the others.
set placed_outlines {}
dict for {role inst} $macro_inst {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu $site_width] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
        error "floorplan: [$inst getName] is off the placement grid"
    }
    foreach other $placed_outlines {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps $name"
        }
    }
    lappend placed_outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# BLOCKAGES
# The spine carries the trunks from the host band to the middle band, so no cell may take its tracks where it
# passes the register rows and the program and data rows.
foreach band {register_0 register_1 program_0 program_1} {
    set blockage [odb::dbBlockage_create $block [dbu $spine_left] [dbu [core_y $band bottom]] [dbu $spine_right] [dbu [core_y $band top]]]
}

# The table RAM's pins face south, and its port A nets turn the macro's south-east corner on their way north to
# seq0. Along the halo on that side and under the corner a strip is kept free of cells and a wider one at half
# density, so that cell pins leave those nets their tracks.
set table_box [[dict get $macro_inst table_ram] getBBox]
set corner_x [microns [$table_box xMax]]
set corner_y [microns [$table_box yMin]]
proc corner_boxes {width} {
    set x1 [expr {$::corner_x + $::macro_halo + $width}]
    set y0 [expr {$::corner_y - $::macro_halo}]
    return [list [list [expr {$::corner_x + $::macro_halo}] $y0 $x1 [core_y middle top]] \
        [list [expr {$::corner_x - $::corner_reach}] [expr {$y0 - $width}] $x1 $y0]]
}
foreach box [corner_boxes $corner_density_width] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $corner_density
}
foreach box [corner_boxes $corner_channel] {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# FENCES
# A band's region holds its units; other cells may still use it. A sequencer's region takes in the open part of
# its program and data row.
proc band_box {band} {
    if {$band eq "west"} {
        return [list $::margin_x $::margin_y $::left [expr {$::margin_y + $::core_height}]]
    }
    if {$band eq "east"} {
        return [list $::right $::margin_y [expr {$::margin_x + $::core_width}] [expr {$::margin_y + $::core_height}]]
    }
    return [list $::left [core_y $band bottom] $::right [core_y $band top]]
}
set region_boxes [dict create]
foreach band $fenced_bands {
    dict set region_boxes $band [list [band_box $band]]
}
foreach {seq row program data} {seq0 program_0 program_ram_0 data_ram_0 seq1 program_1 program_ram_1 data_ram_1} {
    set open_left [expr {[lindex [dict get $macro_place $program] 0] + [dict get $macro_width $program] + $macro_halo}]
    set open_right [expr {[lindex [dict get $macro_place $data] 0] - $macro_halo}]
    dict lappend region_boxes $seq [list $open_left [core_y $row bottom] $open_right [core_y $row top]]
}
set groups [dict create]
dict for {band boxes} $region_boxes {
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    }
    dict set groups $band [odb::dbGroup_create $region ${band}_cells]
}
set fenced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $band_of $name]} continue
    set band [dict get $band_of $name]
    if {[dict exists $groups $band]} {
        [dict get $groups $band] addInst $inst
        incr fenced
    }
}

# PINS
proc port_bits {base} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

set placed_pins {}
foreach {side bases} $side_ports {
    set names {}
    foreach base $bases {
        lappend names {*}[port_bits $base]
    }
    set layer [dict get $pin_layer_side $side]
    set pitch [dict get $pin_pitch_side $side]
    set count [llength $names]
    if {$side in {west east}} {
        set step [expr {$pitch > 0 ? $pitch : floor($core_height / ($count + 1) / 0.42) * 0.42}]
        set start [expr {$margin_y + $core_height / 2 + ($count - 1) * $step / 2}]
        set x [expr {$side eq "west" ? 0.0 : $die_width}]
        for {set index 0} {$index < $count} {incr index} {
            set y [expr {$start - $index * $step}]
            place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] -force_to_die_boundary
        }
    } else {
        set start [expr {$pin_centre - ($count - 1) * $pitch / 2}]
        set y [expr {$side eq "north" ? $die_height : 0.0}]
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$start + $index * $pitch}]
            place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] -force_to_die_boundary
        }
    }
    lappend placed_pins {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_pins} {
        error "floorplan: port [$bterm getName] has no side"
    }
}

# RECORD
set record [open $::env(OUT_DIR)/floorplan.rpt w]
puts $record [format "cell area (scan flops counted)  %10.0f um2" $cell_area]
puts $record [format "macro area                      %10.0f um2" $macro_area]
puts $record [format "cells held in band regions      %10d" $fenced]
puts $record [format "core                            %8.2f x %8.2f um" $core_width $core_height]
puts $record [format "die                             %8.2f x %8.2f um" $die_width $die_height]
puts $record [format "utilization                     %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "west band width                 %8.2f um" $west_width]
puts $record [format "east band width                 %8.2f um" $east_width]
puts $record [format "middle column width             %8.2f um" $middle_width]
set core_top [expr {$margin_y + $core_height}]
puts $record [format "band %-12s %8.2f %8.2f %8.2f %8.2f" west $margin_x $margin_y $left $core_top]
puts $record [format "band %-12s %8.2f %8.2f %8.2f %8.2f" east $right $margin_y [expr {$margin_x + $core_width}] $core_top]
foreach band {host register_0 seq0 program_0 middle program_1 seq1 register_1 south} {
    puts $record [format "band %-12s %8.2f %8.2f %8.2f %8.2f" $band $left [core_y $band bottom] $right [core_y $band top]]
}
dict for {band area} $band_area {
    puts $record [format "unit area %-8s %10.0f um2" $band $area]
}
close $record

write_checkpoint_files 2_floorplan
