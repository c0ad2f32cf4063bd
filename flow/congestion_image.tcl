# PICTURE OF THE ROUTING CONGESTION
source flow/settings.tcl
source flow/route_settings.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The global router runs again here with the flow's layers and reserves, since the map is drawn from its grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

gui::show {
    foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 2 $::env(IMAGE_FILE)
} false
