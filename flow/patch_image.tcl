# PICTURE OF THE PATCHED AREA
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The spares that the patch uses are those whose output now drives a net; the picture frames them with the
# registers that they feed.
set block [ord::get_db_block]
set used {}
set joined {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used $inst
            lappend joined [$iterm getNet]
        }
    }
}
if {![llength $used]} {
    error "patch image: no used spare in $::env(DEF_FILE)"
}

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $used {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDefUnits]
set margin [expr {60 * $dbu}]

gui::show {
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Layers/TopVia1" visible false
    gui::set_display_controls "Layers/TopVia2" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # The used spares and the nets that they drive in colour over the dimmed routes.
    foreach inst $used {
        gui::highlight_inst [$inst getName] 0
    }
    foreach net $joined {
        gui::highlight_net [$net getName] 1
    }
    foreach net [$block getNets] {
        if {[string match eco_* [$net getName]]} {
            gui::highlight_net [$net getName] 2
        }
    }
    # One label for each cluster, with the kinds used there.
    set clusters {}
    foreach inst $used {
        regexp {^spare_(.*)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind
        dict lappend clusters $cluster $kind
        dict set place_of $cluster [$inst getLocation]
    }
    # Labels of clusters in one row step up so that they do not overlap.
    set index 0
    dict for {cluster kinds} $clusters {
        lassign [dict get $place_of $cluster] x y
        gui::add_label [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 6 + 14 * ($index % 2)}] \
            "$cluster: [join [lsort $kinds] {, }]" "left center" yellow 11
        incr index
    }

    save_image -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
        [expr {($x1 + 3 * $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] -width 1000 $::env(IMAGE_FILE)
} false
