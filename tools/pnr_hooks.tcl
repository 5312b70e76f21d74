# The router's own commands and options, behind the names that the layout scripts call

# Clock tree with a bound on skew and none of it spent on timing
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -may_skew 0 -useful_skew 0
}

# Detailed route that stops after so many seconds of wall time
proc route_in_detail {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds
}

# The router's rule check of the routed design, written to a report
proc check_route_rules {report} {
    detailed_route -check_only -output_drc $report
}

# Setup and hold repair on extracted wires, routed again after each round
proc repair_on_extracted_wires {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Rings of wire left by the router; returns how many remain
proc open_wire_rings {} {
    return [finish_route]
}

# Faults of the wiring by metal alone: returns the count and the listing
proc wiring_faults {} {
    with_output_to_variable text { set count [check_wiring -verbose] }
    return [list $count $text]
}


# Timing repair that keeps the logic's structure, the cells' places and the clock tree
proc repair_timing_in_place {args} {
    repair_timing {*}$args -skip_remap -skip_cell_moves
}

# Hold repair of the ends that miss the margin, with no padding of those that meet it
proc repair_missed_hold {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_remap -skip_cell_moves {*}$args
}
