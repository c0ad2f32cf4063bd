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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal eco: net [$net getName] has no driving cell"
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

proc middle_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# SPARES
# A spare is free while its output is open. Spares sit in clusters of the plan's mix near the centre of each tile,
# and the gates of one changed bit come from one cluster.
set spare_cell {}
foreach {kind cell count} $spare_mix {
    dict set spare_cell $kind $cell
}
set output_pin {mux2 X nand2 Y nor2 Y aoi21 Y oai21 Y inv Y buf X}
set fanout_limit $spare_tie_fanout  ;# the kit's fanout limit
set taken {}

set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_.+_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} continue
    if {![dict exists $output_pin $kind] || [[$inst getMaster] getName] ne [dict get $spare_cell $kind]} continue
    if {[[$inst findITerm [dict get $output_pin $kind]] getNet] ne "NULL"} continue
    dict lappend clusters $cluster $kind $inst
}
if {![dict size $clusters]} {
    error "metal eco: no free spare in the layout"
}

proc free_of {cluster kind} {
    set found {}
    foreach {spare_kind inst} [dict get $::clusters $cluster] {
        if {$spare_kind eq $kind && ![dict exists $::taken [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc cluster_centre {cluster} {
    set insts {}
    foreach {kind inst} [dict get $::clusters $cluster] {
        lappend insts $inst
    }
    return [middle_of $insts]
}

proc claim {inst} {
    regexp {_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict set ::taken [$inst getName] $kind
    $inst setDoNotTouch 0
    return $inst
}

# COPIES
# A signal may be tapped on its own net or on a copy behind its buffers or pairs of its inverters, whichever
# lies nearest and still has a load to spare under the fanout limit.
set copy_cache {}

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

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc tap {place signal} {
    set best ""
    foreach copy [copies $signal] {
        if {[loads $copy] >= $::fanout_limit} continue
        foreach iterm [$copy getITerms] {
            set length [distance $place [centre [$iterm getInst]]]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $copy]
            }
        }
    }
    if {$best eq ""} {
        error "metal eco: no copy of [$signal getName] with a load to spare"
    }
    return $best
}

proc reach {place end} {
    if {[string match *dbInst* $end]} {
        return [distance $place [centre $end]]
    }
    return [lindex [tap $place $end] 0]
}

# CARRIERS
# Each changed bit names the gates of each form that can carry it and the cells and signals that it joins. Of
# the few clusters nearest each bit, the best set carries the bits, as long as each cluster has the gates that
# its bits take.
set carrier_choices 6

# Sets are compared by their longest leg where it passes the reach, then by the kinds they leave no spare of
# in a cluster, which is where the reach of later fixes suffers, then by longest leg and total.
proc better {score other} {
    foreach value $score reference $other {
        if {$value < $reference} {
            return 1
        }
        if {$value > $reference} {
            return 0
        }
    }
    return 0
}

proc carry {bits} {
    set options {}
    foreach bit $bits {
        lassign $bit forms ends
        set scored {}
        foreach cluster [dict keys $::clusters] {
            set place [cluster_centre $cluster]
            set longest 0.0
            set total 0.0
            foreach end $ends {
                set length [reach $place $end]
                set longest [expr {max($longest, $length)}]
                set total [expr {$total + $length}]
            }
            foreach form $forms {
                set fits 1
                foreach kind [lsort -unique $form] {
                    if {[llength [free_of $cluster $kind]] < [llength [lsearch -all $form $kind]]} {
                        set fits 0
                    }
                }
                if {$fits} {
                    lappend scored [list $longest $total $cluster $form]
                }
            }
        }
        set scored [lsort -real -index 1 $scored]
        lappend options [lrange [lsort -real -index 0 $scored] 0 [expr {$::carrier_choices - 1}]]
    }
    set best ""
    set choice [lrepeat [llength $bits] 0]
    while 1 {
        set longest 0.0
        set total 0.0
        set needed {}
        foreach index $choice bit_options $options {
            lassign [lindex $bit_options $index] bit_longest bit_total cluster form
            set longest [expr {max($longest, $bit_longest)}]
            set total [expr {$total + $bit_total}]
            foreach kind $form {
                dict incr needed "$cluster $kind"
            }
        }
        set fits 1
        set emptied 0
        dict for {key count} $needed {
            set free [llength [free_of {*}$key]]
            if {$free < $count} {
                set fits 0
            } elseif {$free == $count} {
                incr emptied
            }
        }
        set score [list [expr {max($longest, $::spare_reach)}] $emptied $longest $total]
        if {$fits && ($best eq "" || [better $score [lindex $best 0]])} {
            set best [list $score $choice]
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
        error "metal eco: no clusters hold the gates of these bits"
    }
    set carried {}
    foreach index [lindex $best 1] bit_options $options {
        lassign [lindex $bit_options $index] bit_longest bit_total cluster form
        set gates {}
        foreach kind $form {
            lappend gates [claim [lindex [free_of $cluster $kind] 0]]
        }
        lappend carried [list $form $gates]
    }
    return $carried
}

# WIRING
# Each spare pin that the patch joins leaves its tie net, whose wires are routed again with those of every net
# that gains or loses a pin. Every connection to a signal of the netlist is a leg, measured from the spare to
# the nearest cell already on the copy it taps.
set touched {}
set legs {}
set leg_buffers 0

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc free_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    return $iterm
}

proc connect_pin {inst pin net} {
    [free_pin $inst $pin] connect $net
    touch $net
}

proc new_net {name inst pin} {
    set net [odb::dbNet_create $::block $name]
    connect_pin $inst $pin $net
    return $net
}

# A leg longer than the spare reach goes through a spare buffer between its ends, where one brings both halves
# within the reach. A leg that no buffer splits so stays as it is and is reported; none may pass the placement's
# longest wire.
proc leg_buffer {from_place signal} {
    set best ""
    dict for {cluster members} $::clusters {
        foreach inst [free_of $cluster buf] {
            set place [centre $inst]
            set length [expr {max([distance $place $from_place], [reach $place $signal])}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $inst]
            }
        }
    }
    return $best
}

proc join_pin {inst pin signal} {
    lassign [tap [centre $inst] $signal] length copy
    if {$length > $::spare_reach} {
        lassign [leg_buffer [centre $inst] $signal] shorter buffer
        if {$shorter ne "" && $shorter <= $::spare_reach} {
            claim $buffer
            join_pin $buffer A $signal
            set copy [new_net eco_leg_[incr ::leg_buffers] $buffer X]
            set length [distance [centre $inst] [centre $buffer]]
        }
    }
    connect_pin $inst $pin $copy
    lappend ::legs [list [$inst getName]/$pin [$copy getName] $length]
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
    connect_pin $spare $output $new
    lappend ::legs [list [$spare getName]/$output $name [distance [centre $spare] [centre $flop]]]
    return $old
}

global_route -start_incremental

# SHUTDOWN INPUT LEVELS
# SCD_STATUS[7:4] read the port register of scd_in. The read data bits [7:4] carry the mask words alone, which
# are 0 whenever the status word is read, so each bit becomes S ? level : D, a multiplexer, or equally
# D | (S & level), an AOI gate and an inverter. S is the status select; one spare buffer near the four bits
# drives it to them, so the select's own net gains one load.
lassign $eco_select(status_select) form select_name
if {$form ne "net"} {
    error "metal eco: the status select is expected as a net of the netlist, not $form"
}
set select [net $select_name]
set bits {}
set status_flops {}
foreach bit {0 1 2 3} {
    set flop [register u_shutdown.bus_read_data\[[expr {$bit + 4}]\]]
    lappend status_flops $flop
    dict set level $bit [pin_net [register u_shutdown.detect_sample\[$bit\]] Q]
    lappend bits [list {{mux2} {aoi21 inv}} [list $flop [driver [pin_net $flop D]] [dict get $level $bit] $select]]
}
set carried [carry $bits]

set middle [middle_of $status_flops]
set best ""
dict for {cluster members} $clusters {
    foreach inst [free_of $cluster buf] {
        set length [distance [centre $inst] $middle]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst]
        }
    }
}
set select_buffer [claim [lindex $best 1]]
join_pin $select_buffer A $select
set status_select [new_net eco_status_select $select_buffer X]

foreach flop $status_flops bit {0 1 2 3} carrier $carried {
    lassign $carrier form gates
    if {$form eq "mux2"} {
        set mux [lindex $gates 0]
        set old [drive_register_data $mux X $flop eco_scd_level_$bit]
        join_pin $mux A0 $old
        join_pin $mux A1 [dict get $level $bit]
        connect_pin $mux S $status_select
    } else {
        lassign $gates gate inverter
        set old [drive_register_data $inverter Y $flop eco_scd_level_$bit]
        set inner [new_net eco_scd_inner_$bit $gate Y]
        connect_pin $inverter A $inner
        connect_pin $gate A1 $status_select
        join_pin $gate A2 [dict get $level $bit]
        join_pin $gate B1 $old
    }
    lappend ::legs [list [[lindex $gates 0] getName]/select eco_status_select \
        [distance [centre [lindex $gates 0]] [centre $select_buffer]]]
}

# LAYOUT REVISION
# ID[7:0] goes from 0x01 to 0x02, so on a read of ID bit 0 falls and bit 1 rises. With the select s a net of
# the netlist, bit 0 becomes NOR(NOT D, s) and bit 1 NOT NOR(D, s). With s the NOR of p and q, bit 0 becomes
# NOT OAI(p, q, D) and bit 1 OAI(p, q, NOT D). The host band's multiplexers stay free for a later fix there.
set id_flops [list [register u_host.host_read_data\[0\]] [register u_host.host_read_data\[1\]]]
lassign $eco_select(id_select) form first second
if {$form eq "net"} {
    set signals [list [net $first]]
    set forms {{inv nor2} {nor2 inv}}
} elseif {$form eq "nor2"} {
    set signals [list [net $first] [net $second]]
    set forms {{oai21 inv} {inv oai21}}
} else {
    error "metal eco: no ID select of the form $form"
}
set bits {}
foreach flop $id_flops form_of_bit $forms {
    lappend bits [list [list $form_of_bit] [concat [list $flop [driver [pin_net $flop D]]] $signals]]
}
set carried [carry $bits]
foreach flop $id_flops bit {0 1} carrier $carried {
    lassign [lindex $carrier 1] first_gate second_gate
    set old [drive_register_data $second_gate Y $flop eco_id_bit_$bit]
    set inner [new_net eco_id_inner_$bit $first_gate Y]
    if {$form eq "net" && $bit == 0} {
        connect_pin $second_gate A $inner
        join_pin $first_gate A $old
        join_pin $second_gate B [lindex $signals 0]
    } elseif {$form eq "net"} {
        connect_pin $second_gate A $inner
        join_pin $first_gate A $old
        join_pin $first_gate B [lindex $signals 0]
    } elseif {$bit == 0} {
        connect_pin $second_gate A $inner
        join_pin $first_gate A1 [lindex $signals 0]
        join_pin $first_gate A2 [lindex $signals 1]
        join_pin $first_gate B1 $old
    } else {
        connect_pin $second_gate B1 $inner
        join_pin $first_gate A $old
        join_pin $second_gate A1 [lindex $signals 0]
        join_pin $second_gate A2 [lindex $signals 1]
    }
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
set over 0
puts $record "legs (um from the spare to the nearest cell already on the net, limit $spare_reach):"
foreach leg $legs {
    lassign $leg pin net length
    puts $record [format "  %-40s %-32s %7.1f" $pin $net $length]
    set longest [expr {max($longest, $length)}]
    if {$length > $spare_reach} {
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

# Slew, load and fanout limits on the extracted wires at both corners, which release 3.0 met.
with_output_to_variable limit_text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limit_text]
puts "slew, load and fanout misses: $limit_misses"
if {$limit_misses} {
    puts $limit_text
    error "metal eco: $limit_misses slew, load or fanout misses after the patch"
}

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
