source flow/route_settings.tcl
source flow/read_design.tcl
source flow/corner_reports.tcl
source flow/clock_figures.tcl
source $::env(PNR_HOOKS)

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK PINS
# Each clock input drives one buffer next to its pin, ahead of its muxes, so that a chip's clock tree sees one cell
# input at the pin and the timing models' lumped pin load is the block's own. Port buffering left these pins out.
# The tree builder moved the clk_core and clk_axi buffers up to 1.2 mm towards their flops, so each is legalized
# where it was put and then held there.
set pin_buffers {}
foreach port [concat $func_clock_ports $scan_clock_ports] {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pin_buffers [insert_buffer -net $port -buffer_cell $clock_pin_buffer -buffer_name ${port}_buffer \
        -net_name ${port}_buffered -location [list [microns [$pin_box xMin]] [expr {[microns [$pin_box yMax]] + 20.0}]]]
}
detailed_placement
foreach cell $pin_buffers {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
set_dont_touch $pin_buffers

# CLOCK TREES
# clk_core has one tree below its four group muxes, which the tree builder balances together, and clk_axi one
# below its own mux. The scan clocks reach the same trees through the muxes. The tree builder would copy a group
# mux to split its load and hang flops of several groups on one copy, so gates are never copied, and it spends
# skew on timing unless the skew is bounded.
clock_tree_synthesis -sink_clustering_size $clock_fanout {*}[clock_tree_options $clock_skew_limit $clock_sink_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLK_AXI BALANCE
# The clk_axi tree is far smaller than clk_core's and comes out early. Buffers go in next to its mux, one at a
# time, while the larger of the two corners' offsets keeps shrinking. Behind the mux they match the clk_axi tree
# to group 0's tree below its own mux, because in shift both muxes of group 0 take scan_clk0 at once. On the mux's
# clk_axi input they then match clk_axi to the host's clk_core flops in func, which clk_core reaches later
# through its part of the tree above the group muxes.
proc balance_axi {offset_proc target name} {
    set mux_box [[$::block findInst $::axi_group_driver] getBBox]
    set offsets [lmap corner {slow fast} { $offset_proc [clock_latencies] $corner }]
    puts "$offset_proc: slow [lindex $offsets 0] fast [lindex $offsets 1]"
    set cells {}
    for {set step 0} {$step < $::axi_balance_steps} {incr step} {
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
        set cell [insert_buffer {*}$target -buffer_cell $::axi_balance_cell -buffer_name $name$step -net_name $name$step \
            -location [list [microns [$mux_box xMin]] [microns [$mux_box yMin]]]]
        estimate_parasitics -placement
        set trial [lmap corner {slow fast} { $offset_proc [clock_latencies] $corner }]
        if {[tcl::mathfunc::max {*}[lmap offset $trial { expr {abs($offset)} }]] >= $worst} {
            remove_buffers [list $cell]
            estimate_parasitics -placement
            break
        }
        lappend cells $cell
        set offsets $trial
        puts "$name$step: slow [lindex $offsets 0] fast [lindex $offsets 1]"
    }
    return $cells
}
set held_cells [balance_axi axi_tree_offset [list -net [root_net $axi_group_driver]] axi_tree_balance]
lappend held_cells {*}[balance_axi axi_offset [list -load_pins [get_pins $axi_group_driver/A0]] axi_balance]

# SCAN CLOCK REPEATERS
# The tree builder moves each mux to the middle of its flops, up to 1.4 mm from the scan clock pins, which left
# 0.32 ns edges at the muxes in shift. Each scan clock gets a chain of repeaters from its pin buffer to the middle
# of the muxes that it feeds, so that both muxes of group 0 take their edge from one net.
proc box_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach port $scan_clock_ports {
    set pin_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set net [[$pin_buffer findITerm X] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [box_center [$iterm getInst]] from_x from_y
            continue
        }
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [box_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set to_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set to_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set length [microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
    set count [expr {int(ceil($length / $scan_clock_repeater_spacing))}]
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set name ${port}_repeater$index
        set cell [insert_buffer -load_pins $loads -buffer_cell $clock_pin_buffer -buffer_name $name -net_name $name \
            -location [list [microns [expr {$to_x + $share * ($from_x - $to_x)}]] [microns [expr {$to_y + $share * ($from_y - $to_y)}]]]]
        lappend held_cells $cell
        set loads [get_pins [get_full_name $cell]/A]
    }
    puts "$port: [format %.0f $length] um from its pin buffer to its muxes, $count repeaters"
}
set_dont_touch $held_cells

# SPARE FLOPS
# The spare flops stay free until the tree builder has hung them on its leaves, and are held from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repair keeps its hands off the muxes, which stay the kit cells that the RTL names.
set_dont_touch [concat $core_group_drivers $axi_group_driver]

# CONSTRAINTS AGAINST THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# DESIGN REPAIR
repair_design -slew_margin $route_slew_margin

# TIMING REPAIR
set before [llength [$block getInsts]]
repair_timing -setup
set setup_cells [expr {[llength [$block getInsts]] - $before}]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend hold_cells $inst
    }
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect
source flow/supply_check.tcl

# REPORTS
estimate_parasitics -placement
source flow/constraint_check.tcl
write_clock_figures $::env(OUT_DIR)/7_clock.rpt
report_cts -out_file $::env(OUT_DIR)/7_cts.rpt

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set hold_area 0.0
foreach inst $hold_cells {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set record [open $::env(OUT_DIR)/7_repair.rpt w]
puts $record [format "setup repair, cells net        %8d" $setup_cells]
puts $record [format "hold repair cells added        %8d" [llength $hold_cells]]
puts $record [format "hold repair cell area          %8.0f um2, %.2f%% of %.0f um2" $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $record

report_corners 7
report_tns
report_design_area

write_checkpoint_files 7_cts
