source flow/read_design.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# The band regions have served the placer. The legalizer keeps every other cell out of a region, which would
# push repair buffers hundreds of microns away, so the regions go before repair.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement
buffer_ports

# PORT BUFFERS
# Each net between a signal port and its one port buffer is held from here on, so that repair may replace the
# buffer but never hangs logic on the port. Setup repair before detailed routing removes and replaces buffers
# wholesale, and at etu_queue2 it hung the reset bypass mux on rst_core_n's port net (run CP), which sign-off
# fails as a port without a buffer. The clock ports, which the clock tree stage buffers, are not held here.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
        lappend port_nets [$net getName]
    }
}
puts "port buffers held: [llength $port_nets] port nets"
set_dont_touch [get_nets $port_nets]

repair_design -max_wire_length $max_wire_length -slew_margin $place_slew_margin

# SETUP REPAIR
# Repair would string buffers along the reset trees to chase their recovery checks, so the reset trees' nets are
# held while it runs: from each synchronizer through its bypass mux and then through buffers and inverters.
set reset_nets {}
set queue {}
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.u_*_reset.* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [$iterm getNet] 1]
            }
        }
    }
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net near
    set queue [lrange $queue 1 end]
    if {[dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || ($near && [string match sg13g2_mux2_* $master])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] 0]
                }
            }
        }
    }
}
set held [get_nets [dict keys $reset_nets]]
set_dont_touch $held
repair_timing -setup
unset_dont_touch $held

# SPARE CELLS
source flow/spare_cells.tcl

# CHECKS
global_connect
source flow/supply_check.tcl
check_setup -verbose

write_checkpoint_files 5_global_place
write_verilog $::env(OUT_DIR)/5_global_place.v
