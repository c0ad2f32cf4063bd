source scripts/read_block.tcl
set prefix $::env(OUT_PREFIX)

# CONSTRAINTS AS READ
# The budgets as the timer holds them, with every helper resolved, and the clock arrival at each register that
# they count from.
write_sdc -digits 6 $prefix.sdc
set channel [open $prefix.sdc]
set written [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
set channel [open $prefix.latency w]
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "reference $name names [llength $pin] pins"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising clock arrival at $name"
    }
    puts $channel "pin $name early $early late $late"
}
close $channel

# PORT SLACK
# Setup and hold slack of every signal port, the worst over all paths that start or end there. Some pins have no
# slack of their own and are only named: a clock pin, whose slack is the worst of every path it clocks, a pin
# under case analysis and an input that drives nothing. A port under a path limit that leaves out the clock
# latency is named with its slack, since a timing model can only hold it against the clock pin.
proc slack_text {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) >= 1e30} {
        return none
    }
    return [format %.4f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set joined [string map [list "\\\n" " "] $written]
set constant_ports [lmap {match name} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $joined] { set name }]
set limited_ports {}
foreach line [split $joined \n] {
    if {![regexp {^set_max_delay .*-ignore_clock_latency} $line]} continue
    set from [string range $line [string first " -from " $line] end]
    foreach word {" -to " " -through "} {
        if {[string first $word $from] >= 0} {
            set from [string range $from 0 [string first $word $from]]
        }
    }
    lappend limited_ports {*}[lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] { set name }]
}

set block [ord::get_db_block]
set channel [open $prefix.slack w]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set port [get_ports $name]
    set direction [string tolower [$bterm getIoType]]
    lappend ports [list $name $direction]
    if {$name in $clock_ports} {
        puts $channel "port $name clock"
    } elseif {$name in $constant_ports} {
        puts $channel "port $name constant"
    } elseif {$direction eq "input" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        puts $channel "port $name unloaded"
    } elseif {$name in $limited_ports} {
        puts $channel "port $name limit setup [slack_text $port max] hold [slack_text $port min]"
    } else {
        puts $channel "port $name setup [slack_text $port max] hold [slack_text $port min]"
    }
}
close $channel

# TOP
# A top with the block as its one instance, every port wired straight through.
set buses {}
foreach item [lsort -dictionary -index 0 $ports] {
    lassign $item name direction
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "port name $name is neither a scalar nor a bus bit"
    }
    if {$direction ni {input output}} {
        error "port $name is $direction"
    }
    if {![dict exists $buses $base]} {
        dict set buses $base [list $direction {}]
    }
    if {$bit ne ""} {
        dict set buses $base [list $direction [concat [lindex [dict get $buses $base] 1] $bit]]
    }
}
set design [$block getName]
set channel [open $prefix.top.v w]
puts $channel "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {base item} $buses {
    lassign $item direction bits
    set range ""
    if {[llength $bits]} {
        set high [tcl::mathfunc::max {*}$bits]
        set low [tcl::mathfunc::min {*}$bits]
        if {$high - $low + 1 != [llength $bits]} {
            error "bus $base has gaps"
        }
        set range "\[$high:$low\] "
    }
    puts $channel "  $direction $range$base;"
}
puts $channel "  $design u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $channel "endmodule"
close $channel
puts "block ports: [llength $ports], references: [llength $references]"
