# EXTRACTED PARASITICS
# The kit's nominal rules, with capacitance 12% up at the slow corner and 12% down at the fast one, as sign-off
# reads them.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $::env(OUT_DIR)/$name.spef
    write_spef $nominal
    set spef_file [open $nominal]
    set text [read $spef_file]
    close $spef_file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        if {$scaled eq $text} {
            error "extraction: no capacitance unit of 1 PF in $nominal"
        }
        set corner_file [open $::env(OUT_DIR)/${name}_$corner.spef w]
        puts -nonewline $corner_file $scaled
        close $corner_file
        read_spef -corner $corner $::env(OUT_DIR)/${name}_$corner.spef
    }
    file delete $nominal
}

# The worst slack of one corner, as a number.
proc worst_slack {corner side} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay $side -format slack_only}
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $side slack reported at the $corner corner"
    }
    return $worst
}
