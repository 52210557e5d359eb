# Place and route hooks

namespace eval hooks {}

# Estimate wires by the kit's extraction rules
# Without the rules file the estimates follow set_wire_rc and set_layer_rc alone. Nets into and over the slices get
# no buffers against crosstalk, which sign-off does not time and no limit asks for.
proc hooks::timing {} {
  set_extraction_rules_file $::kit/rcx_patterns.rules
  set_signoff_parts -noise_cures 0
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
# Where the settings ask for a coupling-aware repair, the repair times with the coupling terms alone and may cure nets
# that neighbours throw; both are turned off again before the stage saves, since the database keeps them.
proc hooks::routed {} {
  set coupling [expr {[info exists ::coupling_repair] && $::coupling_repair}]
  if {$coupling} {
    hooks::coupling_on
  }
  # Keep the clock tree where the settings ask for it
  # The last steps of setup repair move clock pins to close near misses, which shifts the balance that the levels share.
  set setup_args {}
  if {[info exists ::routed_keep_clock_tree] && $::routed_keep_clock_tree} {
    lappend setup_args -skip_last_gasp
  }
  set cells [llength [[ord::get_db_block] getInsts]]
  repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin -hold_args [hooks::hold_repair_options] \
    -repair_args $setup_args -extract_args [list -ext_model_file $::kit/rcx_patterns.rules] -route_args [list -output_drc $::out/route_drc.rpt]
  puts "route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added by the routed repair"
  if {$coupling} {
    foreach corner $::corners {
      puts [format "route: %s with coupling, setup wns %.1f ps, hold wns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    hooks::coupling_off
  }
  puts "route: [check_wiring] wiring faults after routing"
}

# Time with the coupling terms alone and let repairs cure nets that neighbours throw
# The terms without a basis in wires and the layout parts of the aim stay off, so only switching neighbours count.
proc hooks::coupling_on {} {
  set_signoff_parts -fitted_terms 0 -layout 0 -crosstalk_terms 1 -noise_cures 1
  set_signoff_aim -coupling 2
}

# Return to timing without coupling
proc hooks::coupling_off {} {
  set_signoff_aim -off
  set_signoff_parts -reset
  set_signoff_parts -noise_cures 0
}

# Check the final wiring
proc hooks::final {} {
  puts "route: [check_wiring] wiring faults"
}

# Pad only the ends that miss the hold margin
# Without it, hold repair also pads ends that meet the margin, against crosstalk that sign-off does not time. A
# coupling-aware repair times that crosstalk itself, so it pads only the ends that miss there too.
proc hooks::hold_repair_options {} {
  list -hold_missed_only
}

# Repair the change's nets on the routed top
# Only cells and nets that are not kept move, and long nets are not moved to other layers, since that would reroute
# nets of the released top.
proc hooks::eco_routed {} {
  repair_routed_timing -setup_margin 0 -hold_margin $::eco_hold_margin -hold_args [hooks::hold_repair_options] -skip_layers \
    -extract_args [list -ext_model_file $::kit/rcx_patterns.rules] -route_args [list -output_drc $::out/route_drc.rpt]
  puts "route: [check_wiring] wiring faults after routing"
}

# Time with the coupling terms alone, without cures
# The crosstalk repair chooses its own changes, so the timer's cures of nets that neighbours throw stay off.
proc hooks::coupling_timing {} {
  set_signoff_parts -fitted_terms 0 -layout 0 -crosstalk_terms 1 -noise_cures 0
  set_signoff_aim -coupling 2
}

# Time without coupling again, as sign-off does
proc hooks::quiet_timing {} {
  if {[get_signoff_aim] ne ""} {
    set_signoff_aim -off
  }
  set_signoff_parts -reset
  set_signoff_parts -noise_cures 0
}
