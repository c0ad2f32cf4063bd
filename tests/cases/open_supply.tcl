read_db $::env(INPUT_DB)
set block [ord::get_db_block]
# GRID RULES WITHOUT VDDARRAY
set rules {}
foreach rule [$block getGlobalConnects] {
    if {[$rule getPinPattern] ne {^VDDARRAY!$}} {
        lappend rules [list [$rule getInstPattern] [$rule getPinPattern] [$rule getNet]]
    }
}
$block clearGlobalConnect
foreach rule $rules {
    lassign $rule instances pins net
    $block addGlobalConnect NULL $instances $pins $net 0
}

# OPEN PIN
[[$block findInst u_table_ram.u_macro] findITerm VDDARRAY!] disconnect
write_db $::env(OUTPUT_DB)
