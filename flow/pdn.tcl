source flow/read_design.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Horizontal straps are centred in the core with at least 20 um to its edges, which keeps the edge taps clear.
# The two nets' straps alternate at half the pitch, so the grid is counted in half pitches.
set core [$block getCoreArea]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set room [expr {$core_height - $strap_width - 40.0}]
set horizontal_count [expr {int(floor($room / ($strap_pitch / 2))) + 1}]
set horizontal_offset [expr {20.0 + ($room - ($horizontal_count - 1) * $strap_pitch / 2) / 2}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $horizontal_offset
# A rail carries a few tens of microamperes into each strap, so four columns of cuts serve. A stack as wide as
# the strap would close every Metal2 and Metal4 track under it.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The memories bring their supplies up on Metal4 bars, which Metal5 straps cross and carry up to TopMetal1.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# EDGE TAPS
# Each tap is a TopMetal2 pad at the die edge over the end of a TopMetal1 strap of its net, joined by the via that
# the grid already uses where the two strap layers cross.
set top_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set crossing_via ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        set box [$via getBBox]
        if {abs([microns [$box getDX]] - $strap_width) < 0.01 && abs([microns [$box getDY]] - $strap_width) < 0.01} {
            set crossing_via $via
            break
        }
    }
}
if {$crossing_via eq ""} {
    error "pdn: no TopMetal1 to TopMetal2 via of the strap size"
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set strap_columns {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
            if {[$box yMax] == [$die yMax] && [$box yMin] == [$die yMin]} {
                lappend strap_columns [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $net_name]
            }
        }
    }
}

# The grid makes pins where TopMetal1 straps meet the edge; supply enters only at the taps, so those go.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

set tap_terms {}
foreach {side nets} $tap_sides {
    set count [llength $nets]
    for {set index 0} {$index < $count} {incr index} {
        set net_name [lindex $nets $index]
        set target [expr {$die_width * ($index + 1) / ($count + 1)}]
        set best ""
        foreach column $strap_columns {
            lassign $column x name
            if {$name ne $net_name} continue
            if {$best eq "" || abs($x - $target) < abs($best - $target)} {
                set best $x
            }
        }
        if {$best eq ""} {
            error "pdn: no TopMetal1 strap of $net_name reaches the $side edge"
        }
        set net [$block findNet $net_name]
        if {![dict exists $tap_terms $net_name]} {
            set bterm [$block findBTerm $net_name]
            if {$bterm eq "NULL"} {
                set bterm [odb::dbBTerm_create $net $net_name]
            }
            $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
            $bterm setIoType INOUT
            $bterm setSpecial
            dict set tap_terms $net_name $bterm
        }
        set y_low [expr {$side eq "north" ? $die_height - $tap_length : 0.0}]
        set y_high [expr {$y_low + $tap_length}]
        set x_low [expr {$best - $strap_width / 2}]
        set x_high [expr {$best + $strap_width / 2}]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $top_layer [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high] STRIPE
        odb::dbSBox_create $swire $crossing_via [dbu $best] [dbu [expr {($y_low + $y_high) / 2}]] STRIPE
        set pin [odb::dbBPin_create [dict get $tap_terms $net_name]]
        odb::dbBox_create $pin $top_layer [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
        $pin setPlacementStatus FIRM
    }
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
source flow/supply_check.tcl

write_checkpoint_files 3_pdn
