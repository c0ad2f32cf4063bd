source flow/route_settings.tcl
source flow/read_design.tcl
source flow/corner_reports.tcl
source flow/extract.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# START CONDITION
# Detailed routing starts only from a global route on which setup nearly meets and hold meets at both corners.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    puts "global route, $corner corner: setup $setup ns, hold $hold ns"
    if {$setup < -$route_setup_margin || $hold < 0} {
        error "detailed route: timing at global route is too far off ($corner setup $setup, hold $hold)"
    }
}

# FILL
# Plain fill cells go in before routing, so that the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/supply_check.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT_DIR)/9_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(OUT_DIR)/9_antenna.rpt]
puts "antenna violations: $antennas"

write_checkpoint_files 9_route

# REPORTS
read_extraction 9_route
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/constraint_check.tcl
report_corners 9
report_design_area
