# Place and route hooks

namespace eval hooks {}

# Estimate wires by the kit's extraction rules
# Without the rules file the estimates follow set_wire_rc and set_layer_rc alone.
proc hooks::timing {} {
  set_extraction_rules_file $::kit/rcx_patterns.rules
}

# Bound the clock tree's skew and build it of buffers alone
# Unbounded, the tree builder spends skew on timing.
proc hooks::clock_tree_options {} {
  list -no_inverters -max_skew $::clock_skew
}

# Hand an extraction to the timer at once
# Without -for_timing the extracted wires reach timing only through write_spef and read_spef.
proc hooks::extraction_options {} {
  list -for_timing
}

# Keep the abstract's shapes within a micron of the edge
# Further in, each layer is closed, which keeps the view small.
proc hooks::abstract_options {} {
  list -edge_detail 1.0
}

# Repair timing on the routed design and check its wiring
proc hooks::routed {} {
  repair_routed_timing -setup_margin 0 -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::kit/rcx_patterns.rules] -route_args [list -output_drc $::out/route_drc.rpt]
  puts "route: [check_wiring] wiring faults after routing"
}

# Check the final wiring
proc hooks::final {} {
  puts "route: [check_wiring] wiring faults"
}
