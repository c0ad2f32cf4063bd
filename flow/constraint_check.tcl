# CONSTRAINT CHECK
# Once port budgets refer to a register of the tree, the timer lists input ports that drive nothing as
# unconstrained endpoints. Those are unread AXI address and protection bits, which are left out. Any other entry
# is printed in the words that fail the stage.
with_output_to_variable setup_text {check_setup -verbose}
set unloaded {}
set listed {}
set in_list 0
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        set in_list 1
        continue
    }
    if {$in_list && [regexp {^  (\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend unloaded $name
        } else {
            lappend listed $name
        }
        continue
    }
    set in_list 0
    puts $line
}
if {[llength $unloaded]} {
    puts "check_setup: [llength $unloaded] input ports without loads left out: $unloaded"
}
if {[llength $listed]} {
    puts "Warning: There are [llength $listed] unconstrained endpoints."
    foreach name $listed {
        puts "  $name"
    }
}
