# OUTLINE
# Fixed for the chip top. The plan derives each level's from its release 2.0 scan netlist at 53% utilization and
# 1.5:1. The core's corner is on the site grid, 10 um from the die's rounded up. The north and south pin rows are
# centred where release 3.0 put them, at the middle of its middle band, which moves with the units' cell areas.
set level_outlines {
    etu        {die {2380.32 1598.94} core {10.08 11.34 2370.24 1587.60} pin_centre 1200.96}
    etu_queue2 {die {2427.84 1629.18} core {10.08 11.34 2417.76 1617.84} pin_centre 1181.28}
}
if {![dict exists $level_outlines $::env(TOP)]} {
    error "settings: no outline for level $::env(TOP)"
}
set die_size [dict get $level_outlines $::env(TOP) die]
set core_box [dict get $level_outlines $::env(TOP) core]
set pin_centre [dict get $level_outlines $::env(TOP) pin_centre]  ;# um, x of the north and south pin rows' middle
set core_utilization 0.53
set core_aspect 1.5                 ;# width over height

# FLOOR PLAN TARGETS
set band_density 0.70               ;# highest local density a logic band is sized for
# The channel bands are sized for as many registers per area as before their clock gates, which took out the
# hold multiplexers but none of the wiring. At 0.70 the compare band's west edge beside the program_1 row ran
# one track short, and the derivative's capture band two tracks short on two edges.
set side_band_density 0.58
set macro_halo 20.0
set spine_width 240.0
set corner_channel 20.0             ;# free of cells beyond the halo, east of and under the table RAM's pin corner
set corner_density_width 80.0       ;# at half density beyond the halo
set corner_reach 200.0              ;# how far under the table RAM the lower strip runs
set corner_density 50.0             ;# percent

# BANDS
# Units go to a band by the first two parts of their instance names; every other unit goes to the middle band.
# Each router group register joins the band of its sources, so the sixteen capture words converge in the west
# band rather than at the mouth of the middle band.
set band_units {
    host    {u_host.* u_test.*}
    west    {u_capture.* u_router.u_group_capture*}
    east    {u_compare.*}
    seq0    {u_seq0.* u_router.u_group_seq0*}
    seq1    {u_seq1.* u_router.u_group_seq1*}
    south   {u_clock_reset.*}
}
set south_band_least 50.0
# Units of these bands are held inside them. The middle band's units and the router are left free, since the
# router's group registers belong near their sources in other bands.
set fenced_bands {west east host seq0 seq1 south}

# MACROS
set macro_rows {
    program_ram_0   u_seq0.u_program_ram.u_macro
    data_ram_0      u_seq0.u_data_ram.u_macro
    register_ram_0a u_seq0.u_register_ram_a.u_macro
    register_ram_0b u_seq0.u_register_ram_b.u_macro
    program_ram_1   u_seq1.u_program_ram.u_macro
    data_ram_1      u_seq1.u_data_ram.u_macro
    register_ram_1a u_seq1.u_register_ram_a.u_macro
    register_ram_1b u_seq1.u_register_ram_b.u_macro
    table_ram       u_table_ram.u_macro
    tooth_ram       u_tooth_ram.u_macro
}
set macro_orientation {
    register_ram_0a R0  register_ram_0b R0  program_ram_0 MX  data_ram_0 MX
    table_ram R0  tooth_ram R0
    program_ram_1 R0  data_ram_1 R0  register_ram_1a MX  register_ram_1b MX
}

# PINS
set pin_layer_side {west Metal3 east Metal3 north Metal4 south Metal4}
set pin_pitch_side {west 0 east 0 north 4.32 south 8.64} ;# whole tracks; 0 spreads the pins over the edge
set side_ports {
    west  {cap_in scd_in}
    east  {cmp_out trig_out}
    north {s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
           s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
           s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready irq}
    south {scan_in scan_out scan_clk0 scan_clk1 clk_axi rst_axi_n clk_core rst_core_n test_mode scan_en scan_clk2 scan_clk3}
}

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set top_signal_layer Metal5

# POWER GRID
set rail_width 0.44
set strap_width 10.0                ;# TopMetal1 and TopMetal2
set strap_pitch 150.0
set rail_via_columns 4              ;# cuts across a strap from each rail
set macro_strap_width 2.0           ;# Metal5 over the macros
set macro_strap_pitch 20.0
set tap_length 10.0                 ;# within the core margin, so taps stay clear of the core straps
set tap_sides {
    north {VDD VSS VDD VSS VDD}
    south {VSS VDD VSS VDD VSS}
}

# SCAN
set scan_groups 4
set scan_chains_per_group 2
set scan_swap {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set core_group_drivers {u_clock_reset.u_core_mux0.u_cell u_clock_reset.u_core_mux1.u_cell u_clock_reset.u_core_mux2.u_cell u_clock_reset.u_core_mux3.u_cell}
set axi_group_driver u_clock_reset.u_axi_mux.u_cell
set axi_scan_group 0

# PLACEMENT
set place_density 0.62
set max_wire_length 400.0           ;# um; register bus and router wires cross up to 2.3 mm
set place_slew_margin 10            ;# percent under the slew limits, since routed wires load more than the estimates

# SPARE CELLS
# Clusters for a later fix in the metal layers, placed after global placement. The tie cells hold every input.
set spare_reach 200.0               ;# um along the routes from any cell to a spare of each kind, half of max_wire_length
set spare_mix {
    nand2  sg13g2_nand2_1    2
    nor2   sg13g2_nor2_1     2
    aoi21  sg13g2_a21oi_1    1
    oai21  sg13g2_o21ai_1    1
    inv    sg13g2_inv_1      2
    mux2   sg13g2_mux2_1     1
    buf    sg13g2_buf_2      1
    flop   sg13g2_sdfrbpq_1  1
    tie    sg13g2_tielo      3
}
set spare_tie_fanout 8              ;# the kit's fanout limit
# Clusters each band takes at each level's outline, which the spare stage checks.
set level_spare_clusters {
    etu {
        west 14  east 14  host 7  register_0 2  seq0 11  program_0 8  middle 18
        program_1 8  seq1 11  register_1 2  south 6
    }
    etu_queue2 {
        west 14  east 18  host 7  register_0 2  seq0 11  program_0 8  middle 18
        program_1 8  seq1 11  register_1 2  south 6
    }
}
set spare_clusters [dict get $level_spare_clusters $::env(TOP)]
