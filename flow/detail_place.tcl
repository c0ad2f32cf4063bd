source flow/read_design.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
source flow/supply_check.tcl

# TIMING
estimate_parasitics -placement
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT_DIR)/6_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(OUT_DIR)/6_hold.rpt
foreach clock {clk_core clk_axi asynchronous} {
    report_checks -path_delay max -path_group $clock -format end -group_path_count 1
}
report_wns
report_tns
report_design_area

write_checkpoint_files 6_detail_place
write_verilog $::env(OUT_DIR)/6_detail_place.v
