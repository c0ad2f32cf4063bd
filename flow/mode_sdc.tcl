set_thread_count $::env(THREADS)
set top $::env(TOP)

# DESIGN
# Both corners with the final extraction, as the last stage reported them. The constraints are read once, after
# the parasitics: a second reading would add each port's early budget again from another register.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_DIR)/${top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CONSTRAINTS
# The writer names the library of each driving cell, which is the slow corner's here. The lines keep only the
# cell, as the source constraints do, so that every corner finds its own.
set draft $::env(OUT_FILE).draft
write_sdc -digits 6 $draft
set channel [open $draft]
set text [read $channel]
close $channel
file delete $draft
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
puts "views: $count driving cells written without their library"
if {[regexp -line {^\s*source\s} $text]} {
    error "views: the written constraints still source a file"
}
set channel [open $::env(OUT_FILE) w]
puts -nonewline $channel $text
close $channel
