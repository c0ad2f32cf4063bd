# CLOCK TREE
set scan_clock_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set func_clock_ports {clk_core clk_axi}
set clock_pin_buffer sg13g2_buf_8
set scan_clock_repeater_spacing 500.0  ;# um between repeaters from a scan clock pin to its muxes
set clock_fanout 8                  ;# the kit's fanout limit binds clock nets too
set clock_skew_limit 0.3            ;# ns, half the 0.6 ns allowed within a shift group
# At the libraries' own pace of 0.084 ns the builder put three levels of 2- to 4-way sg13g2_buf_8 behind each clock
# gate, which cost 1.6 mW in shift, where every gate is open. At 0.12 ns, under half the clock limit, it takes
# fewer and smaller cells.
set clock_sink_slew 0.12            ;# ns aimed at the registers' clock pins
set axi_balance_cell sg13g2_buf_2
set axi_balance_steps 6             ;# most delay buffers in each of the two clk_axi balance steps
set hold_margin 0.1                 ;# ns, for hold into the SRAMs at the fast corner
# Sign-off reads long nets' slews up to 20% above the flow's, and design repair in the ECO, after the hold and
# setup lists are made, cost etu 0.15 ns of setup and 0.07 ns of hold where it buffered them (run CF), so the
# repairs from the tree to global route keep the wider margin themselves.
set route_slew_margin 25            ;# percent under the slew limits in the repairs from the tree to global route

# GLOBAL ROUTE
# Capacity held back for the detailed router. The usual reserve of 0.65 on Metal2 and 0.5 on Metal3 left about
# 5,000 tracks of overflow round the spine and the table RAM, so only the pin layer keeps a small one. Release
# 4.0's etu ran short of horizontal tracks where the capture channels' words cross into the middle band (x 281 to
# 295 um, y 597 to 756 um) with 0.1 held back on Metal3, and the router left its tracks there.
set layer_adjustments {Metal2 0.2 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set diode_cell sg13g2_antennanp
set antenna_margin 30               ;# percent below the antenna ratio limits
set route_repair_margin 0.3         ;# ns; extracted routes read the router's arbiter up to 1 ns later than the global routes
set route_setup_margin 0.1          ;# ns that setup may miss by at global route before detailed routing starts

# DETAILED ROUTE AND FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap cells, which break rule M1.b
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ECO
# Sign-off read setup 0.06 ns and hold up to 0.03 ns worse than the flow's own extraction, and the ECO keeps the
# layout at least 0.2 ns of setup and 0.06 ns of hold above zero at sign-off.
set eco_setup_margin 0.3            ;# ns of setup slack that the extracted routes must show
set eco_hold_margin 0.1             ;# ns of hold slack that the extracted routes must show
# A hold endpoint takes the smallest delay cell that covers its shortfall at the fast corner (about 0.12, 0.16
# and 0.29 ns there), and only if its setup slack leaves room for that cell's slow delay and the setup margin.
set eco_hold_cells {
    0.10 sg13g2_dlygate4sd1_1 0.6
    0.14 sg13g2_dlygate4sd2_1 0.7
    0.28 sg13g2_dlygate4sd3_1 1.0
}
set eco_limit_margin 3              ;# percent kept under the load limits, since sign-off's extraction reads some loads about 1% above the flow's
# Sign-off read long nets' slews up to 20% above the flow's (rebuffer31475/A of release 4.0's etu at 0.833 ns
# against the flow's 0.72 ns, and with 15% kept under, rebuffer37198/A at 0.760 ns), so the ECO keeps its slews
# further under the limit than its loads.
set eco_slew_margin 25              ;# percent kept under the slew limits in the ECO
set constant_ports {test_mode scan_en}
set constant_load_per_drive 0.03    ;# pF for each unit of drive on a constant net, about 0.2 ns of slew at the slow corner
