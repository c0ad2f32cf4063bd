source flow/read_design.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
buffer_ports
repair_design

# CHECKS
global_connect
source flow/supply_check.tcl
check_setup -verbose

write_checkpoint_files 5_global_place
write_verilog $::env(OUT_DIR)/5_global_place.v
