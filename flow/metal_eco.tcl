source flow/route_settings.tcl
source flow/read_design.tcl
source flow/corner_reports.tcl
source flow/extract.tcl
source $::env(PNR_HOOKS)
source $::env(ECO_NETS)

set_routing_layers -signal $signal_layers -clock $clock_layers

# QUERIES
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name"
    }
    return $inst
}

# The database keeps the netlist's bus brackets escaped.
proc net {name} {
    set found [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$found eq "NULL"} {
        error "metal eco: no net $name"
    }
    return $found
}

# The register that synthesis made of an RTL signal keeps the signal's name before its '$' suffix.
proc register {signal} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {$name eq $signal || [string first "$signal\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal eco: [llength $found] registers for $signal"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# SPARES
# A spare is free while its output is open. The spare of a kind nearest the logic that it joins carries each gate.
set spare_cell {}
foreach {kind cell count} $spare_mix {
    dict set spare_cell $kind $cell
}
set output_pin {mux2 X nand2 Y nor2 Y aoi21 Y oai21 Y inv Y buf X}
set taken {}

# Copies of a signal: the nets behind its buffers and behind pairs of its inverters, which repair added.
proc copies {net} {
    if {[dict exists $::copy_cache $net]} {
        return [dict get $::copy_cache $net]
    }
    set found [list $net]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} continue
            set output [[$iterm getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            if {[$output getNet] eq "NULL"} continue
            set polarity [expr {$kind eq "inv" ? !$inverted : $inverted}]
            if {!$polarity} {
                lappend found [$output getNet]
            }
            lappend queue [$output getNet] $polarity
        }
    }
    dict set ::copy_cache $net $found
    return $found
}
set copy_cache {}

# How far a place is from what a spare joins: a cell, or the nearest cell already on a net or on one of its copies,
# where the new wire can tap the signal. The copy is returned with the length.
proc nearest {place end} {
    if {[string match *dbInst* $end]} {
        return [list [distance $place [centre $end]] $end]
    }
    set best ""
    foreach copy [copies $end] {
        foreach iterm [$copy getITerms] {
            set length [distance $place [centre [$iterm getInst]]]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $copy]
            }
        }
    }
    if {$best eq ""} {
        error "metal eco: net [$end getName] has no cell"
    }
    return $best
}

proc reach {place end} {
    return [lindex [nearest $place $end] 0]
}

proc free_spares {kind} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] getName] ne [dict get $::spare_cell $kind]} continue
        if {[dict exists $::taken $name] || [[$inst findITerm [dict get $::output_pin $kind]] getNet] ne "NULL"} continue
        lappend found $inst
    }
    if {![llength $found]} {
        error "metal eco: no free $kind spare"
    }
    return $found
}

proc claim {inst kind} {
    dict set ::taken [$inst getName] $kind
    $inst setDoNotTouch 0
    return $inst
}

# The free spare of a kind whose farthest end is nearest.
proc take_spare {kind ends} {
    set best ""
    foreach inst [free_spares $kind] {
        set place [centre $inst]
        set length 0.0
        foreach end $ends {
            set length [expr {max($length, [reach $place $end])}]
        }
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst]
        }
    }
    return [claim [lindex $best 1] $kind]
}

# Gates that join each other are placed together: each gate is {kind ends}, where an end "gate N" is the Nth gate
# of the group. Of the few spares of each kind nearest each gate's own ends, the set whose longest leg is shortest
# carries the group.
set group_choices 5

proc take_group {gates} {
    set options {}
    foreach gate $gates {
        lassign $gate kind ends
        set scored {}
        foreach inst [free_spares $kind] {
            set place [centre $inst]
            set length 0.0
            foreach end $ends {
                if {[lindex $end 0] ne "gate"} {
                    set length [expr {max($length, [reach $place $end])}]
                }
            }
            lappend scored [list $length $inst]
        }
        lappend options [lrange [lsort -real -index 0 $scored] 0 [expr {$::group_choices - 1}]]
    }
    set best ""
    set choice [lrepeat [llength $gates] 0]
    while 1 {
        set picked {}
        set length 0.0
        foreach gate $gates index $choice options_of_gate $options {
            lassign [lindex $options_of_gate $index] own inst
            lappend picked $inst
            set length [expr {max($length, $own)}]
        }
        if {[llength [lsort -unique $picked]] == [llength $picked]} {
            foreach gate $gates inst $picked {
                foreach end [lindex $gate 1] {
                    if {[lindex $end 0] eq "gate"} {
                        set other [lindex $picked [lindex $end 1]]
                        set length [expr {max($length, [distance [centre $inst] [centre $other]])}]
                    }
                }
            }
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $picked]
            }
        }
        set position 0
        while {$position < [llength $choice]} {
            lset choice $position [expr {[lindex $choice $position] + 1}]
            if {[lindex $choice $position] < [llength [lindex $options $position]]} break
            lset choice $position 0
            incr position
        }
        if {$position == [llength $choice]} break
    }
    if {$best eq ""} {
        error "metal eco: no set of distinct spares for the group"
    }
    set claimed {}
    foreach gate $gates inst [lindex $best 1] {
        lappend claimed [claim $inst [lindex $gate 0]]
    }
    return $claimed
}

# Each spare pin that the patch joins leaves its tie net, whose wires are routed again with those of every net
# that gains or loses a pin. Every such connection is a leg, measured from the spare to the cell at its other end.
set touched {}
set legs {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A leg longer than the spare reach goes through a spare buffer between its ends, where one brings both halves
# within the reach. A leg that no buffer splits so stays as it is and is reported; none may pass the placement's
# longest wire.
set leg_buffers 0

proc leg_buffer {from_place to} {
    set best ""
    foreach inst [free_spares buf] {
        set place [centre $inst]
        set length [expr {max([distance $place $from_place], [reach $place $to])}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst]
        }
    }
    return $best
}

proc join_pin {inst pin net} {
    lassign [nearest [centre $inst] $net] length net
    if {$length > $::spare_reach} {
        lassign [leg_buffer [centre $inst] $net] shorter buffer
        if {$shorter <= $::spare_reach} {
            claim $buffer buf
            join_pin $buffer A $net
            set net [odb::dbNet_create $::block eco_leg_[incr ::leg_buffers]]
            [$buffer findITerm X] connect $net
            touch $net
            set length [distance [centre $inst] [centre $buffer]]
        }
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    lappend ::legs [list [$inst getName]/$pin [$net getName] $length]
}

# A spare's output takes over the data pin of a register; the net that fed the pin is returned.
proc drive_register_data {spare output flop name} {
    set data [$flop findITerm D]
    set old [$data getNet]
    touch $old
    $data disconnect
    set new [odb::dbNet_create $::block $name]
    $data connect $new
    touch $new
    set length [distance [centre $spare] [centre $flop]]
    if {$length > $::spare_reach} {
        lassign [leg_buffer [centre $spare] $flop] shorter buffer
        if {$shorter <= $::spare_reach} {
            claim $buffer buf
            [$buffer findITerm X] connect $new
            lappend ::legs [list [$buffer getName]/X $name [distance [centre $buffer] [centre $flop]]]
            set new [odb::dbNet_create $::block eco_leg_[incr ::leg_buffers]]
            [$spare findITerm $output] connect $new
            lappend ::legs [list [$spare getName]/$output [$new getName] [distance [centre $spare] [centre $buffer]]]
            join_pin $buffer A $new
            return $old
        }
    }
    [$spare findITerm $output] connect $new
    lappend ::legs [list [$spare getName]/$output [$new getName] $length]
    return $old
}

global_route -start_incremental

# A select that is no single net is the NOR of two, on a spare placed with the multiplexers that it drives.
proc select_gates {form} {
    lassign $form kind first second
    if {$kind eq "net"} {
        return [list {} [net $first]]
    }
    if {$kind ne "nor2"} {
        error "metal eco: no select of the form $kind"
    }
    return [list [list [list nor2 [list [net $first] [net $second]]]] {gate 0}]
}

proc select_net {form gates name} {
    lassign $form kind first second
    if {$kind eq "net"} {
        return [net $first]
    }
    set gate [lindex $gates 0]
    set output [odb::dbNet_create $::block $name]
    join_pin $gate A [net $first]
    join_pin $gate B [net $second]
    [$gate findITerm Y] connect $output
    touch $output
    return $output
}

# SHUTDOWN INPUT LEVELS
# SCD_STATUS[7:4] read the port register of scd_in. The read data bits [7:4] carry the mask words alone, which
# are 0 whenever the status word is read, so a multiplexer on the status select passes the port register there.
lassign [select_gates $eco_select(status_select)] gates select_end
set status_flops {}
foreach bit {0 1 2 3} {
    set flop [register u_shutdown.bus_read_data\[[expr {$bit + 4}]\]]
    lappend status_flops $flop
    dict set sample $bit [pin_net [register u_shutdown.detect_sample\[$bit\]] Q]
    lappend gates [list mux2 [list $flop [pin_net $flop D] [dict get $sample $bit] $select_end]]
}
set status_gates [take_group $gates]
set status_select [select_net $eco_select(status_select) $status_gates eco_status_select]
foreach flop $status_flops bit {0 1 2 3} mux [lrange $status_gates end-3 end] {
    set old [drive_register_data $mux X $flop eco_scd_level_$bit]
    join_pin $mux A0 $old
    join_pin $mux A1 [dict get $sample $bit]
    join_pin $mux S $status_select
}

# LAYOUT REVISION
# ID[7:0] goes from 0x01 to 0x02: on a read of ID, bit 0 takes the spare's tied-low input and bit 1 the select.
lassign [select_gates $eco_select(id_select)] gates select_end
set id_flops [list [register u_host.host_read_data\[0\]] [register u_host.host_read_data\[1\]]]
foreach flop $id_flops {
    lappend gates [list mux2 [list $flop [pin_net $flop D] $select_end]]
}
set id_gates [take_group $gates]
set id_select [select_net $eco_select(id_select) $id_gates eco_id_select]
foreach flop $id_flops bit {0 1} mux [lrange $id_gates end-1 end] {
    set old [drive_register_data $mux X $flop eco_id_bit_$bit]
    join_pin $mux A0 $old
    if {$bit == 1} {
        join_pin $mux A1 $id_select
    }
    join_pin $mux S $id_select
}

# Used spares and their tie nets stay held, as the spare stage left them.
dict for {name kind} $taken {
    [instance $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} {
        [pin_net $inst L_LO] setDoNotTouch 1
    }
}

# LEGS
set record [open $::env(OUT_DIR)/11_metal_eco.rpt w]
puts $record "spares used: [dict size $taken]"
dict for {name kind} $taken {
    lassign [centre [instance $name]] x y
    puts $record [format "  %-6s %-32s at %8.2f %8.2f um" $kind $name $x $y]
}
set longest 0.0
puts $record "legs (um from the spare to the nearest cell already on the net, limit $spare_reach):"
foreach leg $legs {
    lassign $leg pin net length
    puts $record [format "  %-40s %-32s %7.1f" $pin $net $length]
    set longest [expr {max($longest, $length)}]
}
set over 0
foreach leg $legs {
    if {[lindex $leg 2] > $spare_reach} {
        incr over
    }
}
puts $record [format "longest leg %.1f um, %d legs over the spare reach, %d spare buffers" $longest $over $leg_buffers]
if {$longest > $max_wire_length} {
    error "metal eco: a leg of $longest um is longer than the longest wire of $max_wire_length um"
}

# ROUTING
# The changed nets lose their wires and are routed again in the signal layers, on the global route's guides.
dict for {name changed} $touched {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}
global_route -end_incremental
puts $record "nets routed again: [dict size $touched]"
puts $record "  [lsort [dict keys $touched]]"
close $record

detailed_route -output_drc $::env(OUT_DIR)/11_metal_eco_drc.rpt -verbose 1
check_placement -verbose
source flow/supply_check.tcl
set antennas [check_antennas -report_file $::env(OUT_DIR)/11_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    error "metal eco: $antennas antenna violations, which a metal-only change must mend by its routes"
}

write_checkpoint_files 11_metal_eco
write_verilog $::env(OUT_DIR)/11_metal_eco.v

# REPORTS
read_extraction 11_metal_eco
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/constraint_check.tcl
source flow/clock_figures.tcl
write_clock_figures $::env(OUT_DIR)/11_clock.rpt
report_corners 11
report_design_area

# Setup at the slow corner and hold at the fast one through every spare that the patch used.
set paths [open $::env(OUT_DIR)/11_eco_paths.rpt w]
dict for {name kind} $taken {
    set output [dict get $output_pin $kind]
    foreach {corner side} {slow max fast min} {
        with_output_to_variable text {report_checks -through [get_pins $name/$output] -scenes $corner -path_delay $side -format end}
        if {![regexp {\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(} $text -> required arrival slack]} {
            error "metal eco: no $side path through $name/$output at the $corner corner"
        }
        puts $paths [format "%-6s %-32s %-5s %s %7.3f" $kind $name $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack]
    }
}
close $paths
