# OPTIONS OF THE ROUTER'S OWN
# The layout scripts keep to OpenROAD's commands and take these options from here.

# The tree builder spends skew on timing unless it is bounded, and copies gates, the group muxes too, to split
# their load.
proc clock_tree_options {skew_limit} {
    return [list -max_skew $skew_limit -no_gate_clones]
}

# Setup repair of the failing paths alone, with every cell left where it stands.
proc path_repair_options {} {
    return {-few_cells -skip_cell_moves}
}
