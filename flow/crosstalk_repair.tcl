# Crosstalk repair on a routed database

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl

# Open the start layout
# A top starts from its DEF with the repaired blocks' abstracts, so that its routes meet the blocks' new edge shapes.
if {[info exists ::env(START_DEF)] && $::env(START_DEF) ne ""} {
  read_corner_libs
  read_lefs
  read_def $::env(START_DEF)

  # Give the supplies their connection rules again, which a DEF does not carry
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set ::clock_tree_built 1
  setup_timing
  set_propagated_clock [all_clocks]
} else {
  open_clocked_stage $::env(INPUT)
}
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $route_layers
if {[info exists strap_resistance]} {
  dict for {layer resistance} $strap_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set mode $::env(MODE)
puts "repair: $part, $mode mode, from $::env(INPUT)"

# Note the start cells, their sizes and places
# A later mode's stage reads the list that the first stage wrote, so that both compare with the released layout.
set start_cells [dict create]
set start_places [dict create]
if {[info exists ::env(START_CELLS)] && $::env(START_CELLS) ne ""} {
  set file [open $::env(START_CELLS)]
  while {[gets $file line] >= 0} {
    lassign $line name master x y orient
    dict set start_cells $name $master
    dict set start_places $name [list $x $y $orient]
  }
  close $file
} else {
  set file [open $out/start_cells.txt w]
  foreach inst [$block getInsts] {
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] $place
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}$place]
  }
  close $file
}

# Convert a time of the timer to ps
proc ps {time} {
  sta::time_sta_ui $time
}

# Find the length of a net's routed wire in microns
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Tell whether a net belongs to a clock tree
# Clock nets stay out of the repair, since the levels share the tree's balance.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Read the slack of each end under a target, worst first, over both corners
proc ends_under {check target} {
  set delay [dict get {setup max hold min} $check]
  set found [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -slack_max $target] {
      set name [get_full_name [$end pin]]
      set slack [ps [$end slack]]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
        dict set found $name [list $slack $corner $end]
      }
    }
  }
  return $found
}

# Count and print the ends under zero with and without coupling
proc report_coupling {label} {
  foreach corner $::corners {
    set line [format "%s %s, with coupling: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    puts "repair: $line"
  }
  foreach check {setup hold} {
    puts "repair: $label [dict size [ends_under $check 0]] $check ends under 0 ps with coupling"
  }
}

# Time with switching neighbours, or without them
proc coupling {state} {
  source_hooks [expr {$state ? "coupling_timing" : "quiet_timing"}]
}

# Extract the routed wires and time them
proc extract_wires {} {
  global kit
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
}

# Find the nets that break a rule at the start
# The start layout was clean against the blocks' released abstracts, so these are the top's routes that meet the
# repaired blocks' new shapes within a micron of their edges.
drt::check_drc -output_file $out/start_drc.rpt
set conflicts [dict create]
set file [open $out/start_drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names [regexp -all -inline {net:(\S+)} $sources]
    if {![llength $names]} {
      error "repair: a rule is broken at the start with no net to route again: $line"
    }
    foreach {match name} $names {
      dict set conflicts $name 1
    }
  }
}
close $file
puts "repair: [dict size $conflicts] nets break a rule at the start: [dict keys $conflicts]"

# Take fillers out for the change; they come back at the end
remove_fillers
extract_wires
coupling 0
report_corners start_$mode
coupling 1
report_coupling start

# Lay out the sinks of the clock network, which the repair keeps as they are
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[is_clock_net $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}
puts "repair: [dict size $clock_cells] clock tree cells kept"

# Pick a cell of the same function and footprint family with a stronger drive, or none
proc stronger_cell {master_name} {
  if {![regexp {^([A-Z0-9a-z]+?)x(p?[0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> base size fast suffix]} {
    return ""
  }
  set drive [expr {[string match p* $size] ? 0.5 : $size}]
  set best ""
  set best_drive 1e9
  foreach candidate [get_lib_cells -quiet ${base}x*_$suffix] {
    set name [get_name $candidate]
    if {![regexp {^[A-Z0-9a-z]+?x(p?[0-9]+)f?_} $name -> other]} continue
    if {[string match p* $other]} continue
    if {$other > $drive && $other >= 2 && $other < $best_drive && ![get_property $candidate dont_use]} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

set hold_added {}
set driver_buffers {}
set resized [dict create]
set touched [dict create]

# Mark a net for routing again
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Mark every net of an instance for routing again
proc touch_instance {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    touch [$iterm getNet]
  }
}

# Route the nets that break a rule again, before any timing change
if {[dict size $conflicts]} {
  global_route -start_incremental
  foreach name [dict keys $conflicts] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "repair: net $name of the rule check is not in the layout"
    }
    touch $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_${mode}0.rpt
  detailed_route -output_drc $out/route_drc_${mode}0.rpt -verbose 0
  drt::check_drc -output_file $out/rerouted_drc.rpt
  set file [open $out/rerouted_drc.rpt]
  set broken [regexp -all {violation type} [read $file]]
  close $file
  puts "repair: [dict size $conflicts] nets routed again, $broken rule violations left"
  if {$broken} {
    error "repair: $broken rule violations after routing the nets again, see $out/rerouted_drc.rpt"
  }
  extract_wires
  coupling 1
  report_coupling rerouted
}

for {set round 1} {$round <= $repair_rounds} {incr round} {
  set changes 0
  global_route -start_incremental

  # Strengthen weak drivers of long late nets
  # Under coupling a weak driver lets a neighbour's edge hold its long wire back; a stronger driver of the same function
  # takes the same place. Registers and full adders have no stronger twin, so their net gets a buffer at the driver.
  set setup_ends [ends_under setup $setup_target]
  set drivers [dict create]
  dict for {name record} $setup_ends {
    lassign $record slack corner end
    foreach point [$end points] {
      set pin [$point pin]
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [is_clock_net $net] || [wire_length $net] < $victim_length} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} continue
      dict set drivers [$inst getName] [list $inst $net $pin]
    }
  }
  dict for {name record} $drivers {
    lassign $record inst net pin
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    set length [format %.1f [wire_length $net]]
    if {$stronger ne "" && ![regexp {^(SDF|DFF|FA|HA)} $master]} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      dict set resized $name [list $master $stronger]
      touch_instance $inst
      puts "repair: round $round resize $name $master -> $stronger, net [$net getName] $length um"
    } else {
      set box [$inst getBBox]
      set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
      touch $net
      set buffer [insert_buffer -buffer_cell $victim_buffer -net [get_nets -of_objects $pin] -location $location \
        -buffer_name si_drive -net_name si_drive]
      touch_instance [sta::sta_to_db_inst $buffer]
      lappend driver_buffers [get_name $buffer]
      puts "repair: round $round buffer $name ($master) on net [$net getName] $length um"
    }
    incr changes
  }

  # Give each end that misses hold a delay cell at its own pin
  # The delay then comes from a cell beside the capture pin, not from a wire that a neighbour can hasten.
  set hold_ends [ends_under hold $hold_target]
  unset_dont_use $hold_cells
  dict for {name record} $hold_ends {
    lassign $record slack corner end
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [is_clock_net $net]} continue
    set room [get_property $pin slack_max]
    set need [expr {$hold_target - $slack}]
    set cell [lindex $hold_cells [expr {min([llength $hold_cells] - 1, int($need / $hold_step))}]]
    if {$room < $setup_room} {
      puts "repair: round $round hold end $name short of setup room ([format %.1f $room] ps), left as it is"
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    touch $net
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name si_hold -net_name si_hold]
    touch_instance [sta::sta_to_db_inst $buffer]
    lappend hold_added [get_name $buffer]
    puts [format "repair: round %d hold %s at %s, %.1f ps at %s, setup room %.1f ps" $round $cell $name $slack $corner $room]
    incr changes
  }
  set_dont_use $hold_cells
  if {!$changes} {
    puts "repair: round $round found nothing to change"
    global_route -end_incremental
    break
  }

  # Place the new and resized cells alone
  set moving [dict create]
  foreach name [concat $hold_added $driver_buffers [dict keys $resized]] {
    dict set moving $name 1
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Route the touched nets again
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: round $round [dict size $touched] nets to route"
  global_route -end_incremental -congestion_report_file $out/congestion_$mode$round.rpt
  detailed_route -output_drc $out/route_drc_$mode$round.rpt -verbose 0
  extract_wires
  coupling 0
  report_corners round${round}_$mode
  coupling 1
  report_coupling "round $round"
}

# Report the repaired layout before fill
coupling 0
report_stage repaired

# Fill and check
filler_placement $filler_cells
global_connect

# Stop on a supply pin left without its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "repair: $open_supplies supply pins are on no net after fill"
}
check_placement -verbose
source_hooks final
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set broken [regexp -all {violation type} [read $file]]
close $file
if {$broken} {
  error "repair: $broken rule violations in the repaired layout, see $out/drc.rpt"
}

# Save before extraction, which drops the router's patches
save_stage final 1
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
extract_wires
write_spef $out/final.spef
report_corners final
report_stage final
coupling 1
report_coupling final
coupling 0

# List what the repair did to the start cells
set file [open $out/repair_cells.txt w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} continue
  if {![dict exists $start_cells $name]} {
    puts $file "added $name $master"
    dict incr counts added
    continue
  }
  if {[dict get $start_cells $name] ne $master} {
    puts $file "resized $name [dict get $start_cells $name] $master"
    dict incr counts resized
  }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts $file "moved $name $master"
    dict incr counts moved
  }
}
dict for {name master} $start_cells {
  if {![regexp {^(FILLER|DECAP)} $master] && [$block findInst $name] eq "NULL"} {
    puts $file "removed $name $master"
    dict incr counts removed
  }
}
close $file
puts "repair: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
 moved [dict get $counts moved], nets routed again [dict size $touched]"
