# SPARE REPORT
# One line for each spare of the final layout: name, kind, cell, band, the lower left corner in um, and whether a
# metal-only change uses it.
read_db $::env(INPUT_DB)
source flow/settings.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set kind_of {}
foreach {kind cell count} $spare_mix {
    dict set kind_of $cell $kind
}

set lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set band ""
    foreach candidate [dict keys $spare_clusters] {
        if {[regexp "^spare_${candidate}_\[0-9\]+_" $name]} {
            set band $candidate
        }
    }
    set cell [[$inst getMaster] getName]
    if {$band eq "" || ![dict exists $kind_of $cell]} {
        error "spare report: $name ($cell) is no spare of the settings"
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        error "spare report: $name is not fixed and held"
    }
    # A spare whose output drives a net carries a metal-only change; a tie cell holds inputs and is never used.
    set use free
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict get $kind_of $cell] ne "tie"} {
            set use used
        }
    }
    set box [$inst getBBox]
    lappend lines [format "%s %s %s %s %.3f %.3f %s" $name [dict get $kind_of $cell] $cell $band \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $use]
}
if {![llength $lines]} {
    error "spare report: the layout has no spare cells"
}

set report [open $::env(SPARE_REPORT) w]
puts $report [join [lsort -dictionary $lines] \n]
close $report
puts "spare report: [llength $lines] cells in $::env(SPARE_REPORT)"
