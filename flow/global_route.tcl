source flow/route_settings.tcl
source flow/read_design.tcl
source flow/corner_reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $::env(OUT_DIR)/8_congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1
}

# TIMING REPAIR
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_repair_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
source flow/supply_check.tcl

# REPORTS
estimate_parasitics -global_routing
source flow/constraint_check.tcl
report_corners 8
report_tns
report_design_area

write_checkpoint_files 8_global_route
write_guides $::env(OUT_DIR)/8_global_route.guide
