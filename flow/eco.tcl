source flow/route_settings.tcl
source flow/read_design.tcl
source flow/corner_reports.tcl
source flow/extract.tcl
source $::env(PNR_HOOKS)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ENDPOINTS
# Timing on the extracted routes names the endpoints that still miss: hold at either corner, in every mode, and
# setup at the slow corner, each under its ECO margin.
read_extraction 10_eco_start
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc failing_endpoints {corner side limit} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay $side -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1 -format end}
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(} $line -> pin required actual slack]} {
            dict set found $pin $slack
        }
    }
    return $found
}

proc worst_setup_at {pin} {
    with_output_to_variable text {report_checks -to $pin -scenes slow -path_delay max -format end}
    if {![regexp {\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \(} $text -> slack]} {
        return 1e9
    }
    return $slack
}

set hold_ends {}
foreach corner {fast slow} {
    dict for {pin slack} [failing_endpoints $corner min $eco_hold_margin] {
        if {![dict exists $hold_ends $pin] || $slack < [dict get $hold_ends $pin]} {
            dict set hold_ends $pin $slack
        }
    }
}
foreach list_file $::env(MODE_ENDPOINTS) {
    set list_channel [open $list_file]
    foreach line [split [string trim [read $list_channel]] \n] {
        if {$line eq ""} continue
        lassign $line pin slack
        if {![dict exists $hold_ends $pin] || $slack < [dict get $hold_ends $pin]} {
            dict set hold_ends $pin $slack
        }
    }
    close $list_channel
}
set setup_ends [failing_endpoints slow max $eco_setup_margin]

# Slew and load limits on the extracted wires, at the slow corner where they bind.
with_output_to_variable limit_text {report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limit_text]
set record [open $::env(OUT_DIR)/10_eco.rpt w]
puts $record "hold endpoints under $eco_hold_margin ns: [dict size $hold_ends]"
dict for {pin slack} $hold_ends {
    puts $record [format "  hold %-70s %7.3f" $pin $slack]
}
puts $record "setup endpoints under $eco_setup_margin ns: [dict size $setup_ends]"
dict for {pin slack} $setup_ends {
    puts $record [format "  setup %-69s %7.3f" $pin $slack]
}
puts $record "slew, load and fanout misses: $limit_misses"

# EDITS
# A delay cell goes in front of each hold endpoint that is not a port, design repair mends the limits with a
# margin under them, and setup misses get a repair of the failing paths alone. Cells that were there keep their
# places. Every ECO runs design repair, so it always routes its changes again.
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

proc hold_cell_for {shortfall} {
    foreach {covers cell room} $::eco_hold_cells {
        if {$shortfall <= $covers} {
            return [list $cell $room]
        }
    }
    return [list $cell $room]
}

set index 0
dict for {name slack} $hold_ends {
    if {[string first / $name] < 0} continue
    set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
    if {[llength $pin] != 1} {
        error "eco: no single pin $name"
    }
    lassign [hold_cell_for [expr {$eco_hold_margin - $slack}]] cell room
    set setup [worst_setup_at $pin]
    if {$setup < $room} {
        puts $record "  left: $name has $setup ns of setup slack, short of $room for $cell"
        continue
    }
    set_dont_touch [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold_$index -net_name eco_hold_$index]
    incr index
}

# CONSTANT NETS
# Repair buffers the tie nets into set and reset pins and the nets of the pins that case analysis holds. The
# layout timer sees no edge there and passes over their slews, which sign-off's timer reads as up to 1.1 ns.
# Each buffer and inverter on them is sized to its extracted load at the slow corner.
proc net_load {net} {
    with_output_to_variable text {report_net -corner slow [get_nets [string map {[ \\[ ] \\]} [$net getName]]]}
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load]} {
        error "eco: no load reported for [$net getName]"
    }
    return $load
}
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend queue [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    }
}
foreach port $constant_ports {
    lappend queue [[$block findBTerm $port] getNet]
}
# A larger cell loads its driver more, so the walk repeats, at most four times, until no cell grows.
set roots $queue
set constant_cells {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set queue $roots
    set seen {}
    set grown 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output eq "NULL"} continue
            lappend queue $output
            set load [net_load $output]
            foreach size {1 2 4 8 16} {
                if {$load <= $constant_load_per_drive * $size} break
            }
            if {$size > $drive && ![$inst isDoNotTouch]} {
                replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] sg13g2_${kind}_$size
                lappend constant_cells [$inst getName]
                incr grown
            }
        }
    }
    puts $record "constant nets, pass $pass: $grown buffers and inverters grown to their loads"
    if {!$grown} break
}
set constant_cells [lsort -unique $constant_cells]
puts $record "buffers and inverters on constant nets sized to their loads: [llength $constant_cells]"

repair_design -cap_margin $eco_limit_margin -slew_margin $eco_slew_margin

# Design repair can speed up a path that the hold cells above covered, so hold is repaired once more.
repair_timing -hold -hold_margin $eco_hold_margin
if {[dict size $setup_ends]} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}[path_repair_options]
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# The nets of every new or resized cell are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
puts $record "cells added or resized: [llength $changed], nets routed again: [dict size $touched]"

detailed_route -output_drc $::env(OUT_DIR)/10_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
close $record
check_placement -verbose
source flow/supply_check.tcl
set antennas [check_antennas -report_file $::env(OUT_DIR)/10_antenna.rpt]
puts "antenna violations: $antennas"

write_checkpoint_files 10_eco
write_verilog $::env(OUT_DIR)/10_eco.v

# HOLD CELLS
# Every cell that serves hold counts against the hold-buffer limit: the repairs' buffers and delay cells, the
# ECO's delay cells and the port buffers that repair turned into delay cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]] || [string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set record [open $::env(OUT_DIR)/10_hold_cells.rpt w]
puts $record [format "hold cells %d, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $record

# REPORTS
read_extraction 10_eco
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/constraint_check.tcl
source flow/clock_figures.tcl
write_clock_figures $::env(OUT_DIR)/10_clock.rpt
report_corners 10
report_design_area
