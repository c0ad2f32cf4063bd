set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)
file delete -force $report_file

# INPUTS
foreach file [concat $::env(CORNER_LIBS) $::env(LEF_FILES) [list $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
    if {![file readable $file]} {
        error "gate enables $corner: cannot read $file"
    }
}

source scripts/read_block.tcl

# ENABLES
# The slack of every clock gate's enable: setup at the slow corner, hold at the fast one.
if {$corner eq "slow"} {
    set property slack_max
    set delay max
} else {
    set property slack_min
    set delay min
}
set rows {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "sg13g2_slgcp_1"} {
        continue
    }
    set pin [get_pins [get_full_name $inst]/GATE]
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
        error "gate enables $corner: no slack at [get_full_name $pin]"
    }
    lappend rows [list $slack [get_full_name $inst]]
}
if {[llength $rows] == 0} {
    error "gate enables $corner: no clock gate in the design"
}
set rows [lsort -real -index 0 $rows]

set partial $report_file.partial
set channel [open $partial w]
puts $channel "corner $corner"
puts $channel "layout $::env(DEF_FILE)"
puts $channel "gates [llength $rows]"
foreach row $rows {
    puts $channel [format "%8.3f  %s" {*}$row]
}
puts $channel "worst paths"
foreach row [lrange $rows 0 2] {
    with_output_to_variable text [list report_checks -path_delay $delay -to [get_pins [lindex $row 1]/GATE] \
                                      -format full -digits 3]
    puts $channel [string trim $text]
}
puts $channel "end of report"
close $channel
file rename -force $partial $report_file
