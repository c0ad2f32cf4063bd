# LIBRARIES AND DESIGN
source flow/settings.tcl
if {[info exists ::env(EXTRA_SETTINGS)]} {
    source $::env(EXTRA_SETTINGS)
}
set_thread_count $::env(THREADS)

if {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Behind the clock tree the port budgets count from the tree's mean arrival. A session that reads its
# parasitics first reads the constraints itself, once, since the test modes add each port's budgets to those
# already there.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
if {![info exists constraints_after_parasitics]} {
    read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# RC CORNERS
# The slow corner takes maximum and the fast corner minimum capacitance, 12% either side of the nominal values,
# as sign-off extracts them.
if {[info exists ::env(FAST_LIBS)]} {
    set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set rc_commands [lsearch -all -inline -regexp [split [read $rc_file] \n] {^set_(layer|wire)_rc .*-capacitance}]
    close $rc_file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach command $rc_commands {
            set at [expr {[lsearch $command -capacitance] + 1}]
            lset command $at [expr {[lindex $command $at] * $scale}]
            {*}$command -corner $corner
        }
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc write_checkpoint_files {name} {
    write_db $::env(OUT_DIR)/$name.odb
    write_def $::env(OUT_DIR)/$name.def
}
