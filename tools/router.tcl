# Commands and options that laypnr has beyond OpenROAD's, behind procedures
# that the layout scripts in flow/ call. flow/common.tcl and flow/views.tcl
# source this file from $ROUTER_HOOKS, which tools/flow.mk sets.

# clock tree with its skew bounded; without -max_skew laypnr's builder
# spends skew on timing
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# extraction rules for the estimates of placement and global routing
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# extraction of the routed wires for timing
proc extract_routes {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# mends the router's markers and returns the count left
proc mend_routes {} {
  finish_route
}

# writes the routed design's violations without routing again
proc write_route_violations {file} {
  detailed_route -check_only -output_drc $file
}

# hold repair of the ends under the margin only; by default laypnr also
# pads ends that meet it
proc repair_hold_missed {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent
}

# hold repair on the extracted routes of a routed design, in rounds that
# reroute and extract again and undo a round that loses; no setup repair is
# asked for, and slew and capacitance repair stays on
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
}
