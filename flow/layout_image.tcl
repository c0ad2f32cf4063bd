# PICTURE OF THE FINAL LAYOUT
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Display controls and highlights act only in the GUI, so the picture is drawn inside an offscreen one.
gui::show {
    # ROUTING HIDDEN
    # Metal3 and Metal4 stay for the signal pins and the macros' obstructions, with their wires hidden.
    foreach layer {Metal1 Via1 Metal2 Via2 Via3 Via4 Metal5 TopVia1 TopVia2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Layers/Metal3" color "#c8c8c8"
    gui::set_display_controls "Layers/Metal4" color "#c8c8c8"

    # SUPPLY STRAPS
    gui::set_display_controls "Layers/TopMetal1" color "#00a0ff70"
    gui::set_display_controls "Layers/TopMetal2" color "#ff606070"

    # UNITS
    # Only the flops and tie cells keep their unit in their names, so the synthesized logic stays grey.
    set groups {
        seq0    {u_seq0}
        seq1    {u_seq1}
        capture {u_capture}
        compare {u_compare}
        host    {u_host}
        router  {u_router}
        angle   {u_angle}
        tables  {u_table_access u_table_ram u_tooth_ram}
    }
    set group_of {}
    set index 0
    foreach {label units} $groups {
        foreach unit $units {
            dict set group_of $unit $label
        }
        dict set group_index $label $index
        incr index
    }

    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set unit [lindex [split [$inst getName] .] 0]
        if {![dict exists $group_of $unit]} continue
        set label [dict get $group_of $unit]
        gui::highlight_inst [$inst getName] [dict get $group_index $label]
        lassign [$inst getLocation] x y
        dict lappend x_of $label $x
        dict lappend y_of $label $y
    }

    # Each label sits at the mean position of its group's cells.
    set dbu [$block getDefUnits]
    foreach {label units} $groups {
        set count [llength [dict get $x_of $label]]
        set x [expr {[tcl::mathop::+ {*}[dict get $x_of $label]] / double($count * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[dict get $y_of $label]] / double($count * $dbu)}]
        gui::add_label $x $y $label center white 16
    }

    save_image -width 900 $::env(IMAGE_FILE)
} false
