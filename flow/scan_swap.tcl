source flow/read_design.tcl

# SCAN FLOPS
# The kit's scan flops have two more pins, so each flop is made again under its own name with the same
# connections. The scan data pins stay open until the chains are stitched after the first placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_swap $plain]]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
global_connect
source flow/supply_check.tcl

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan swap: $swapped flops now scan flops, $left plain flops left"
if {$left} {
    error "scan swap: $left flops have no scan twin"
}

write_checkpoint_files 4_scan
