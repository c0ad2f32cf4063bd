# LIBRARIES AND DESIGN
source flow/settings.tcl
if {[info exists ::env(EXTRA_SETTINGS)]} {
    source $::env(EXTRA_SETTINGS)
}
set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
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

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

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
