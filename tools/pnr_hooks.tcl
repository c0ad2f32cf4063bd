# OPTIONS OF THE ROUTER'S OWN
# The layout scripts keep to OpenROAD's commands and take these options from here.

# The tree builder spends skew on timing unless it is bounded, and copies gates, the group muxes too, to split
# their load. It takes its slew aim at the registers from set_max_transition -clock_path unless one is given.
proc clock_tree_options {skew_limit sink_slew} {
    return [list -max_skew $skew_limit -max_slew $sink_slew -no_gate_clones]
}

# Setup repair of the failing paths alone, with every cell left where it stands.
proc path_repair_options {} {
    return {-few_cells -skip_cell_moves}
}
