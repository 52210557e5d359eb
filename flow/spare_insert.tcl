# Spare cell insertion on a routed database

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl

# Open the start layout
# A top starts from its DEF with the spare blocks' abstracts, so that its routes meet the blocks' new edge shapes.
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
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_layers -clock $route_layers
if {[info exists strap_resistance]} {
  dict for {layer resistance} $strap_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
puts "spare: $part from [expr {[info exists ::env(START_DEF)] && $::env(START_DEF) ne "" ? $::env(START_DEF) : $::env(INPUT)}]"

# Note the start cells, their sizes and places
set start_cells [dict create]
set start_places [dict create]
set file [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] $place
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}$place]
}
close $file

# Find the nets that break a rule at the start
# The start layout was clean against the blocks' earlier abstracts, so these are routes that meet a block's new shapes.
drt::check_drc -output_file $out/start_drc.rpt
set conflicts [dict create]
set file [open $out/start_drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names [regexp -all -inline {net:(\S+)} $sources]
    if {![llength $names]} {
      error "spare: a rule is broken at the start with no net to route again: $line"
    }
    foreach {match name} $names {
      dict set conflicts $name 1
    }
  }
}
close $file
puts "spare: [dict size $conflicts] nets break a rule at the start: [dict keys $conflicts]"

# Take fillers out for the change; they come back at the end
remove_fillers

# Create each spare at its planned place
# The places come from the start layout's free rows, chosen where the fewest M2 wires pass over them. Inputs, scan
# inputs, enables and flop clocks go to the group's own tie cells, one for the gates and one for the flops, so that no
# clock tree gains a sink. Outputs stay open.
set spares {}
set spare_nets [dict create]
set file [open $::env(SPARE_SITES)]
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  if {![regexp {^(spare_[0-9]+)_(.*)$} $name -> prefix kind]} {
    error "spare: $name in $::env(SPARE_SITES) is no spare name"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach tie {logic flop} {
    if {![dict exists $spare_nets ${prefix}_low_$tie]} {
      dict set spare_nets ${prefix}_low_$tie [odb::dbNet_create $block ${prefix}_low_$tie]
    }
  }
  if {[string match tie_* $kind]} {
    [$inst findITerm L] connect [dict get $spare_nets ${prefix}_low_[string range $kind 4 end]]
  } else {
    set net [dict get $spare_nets ${prefix}_low_[expr {[string match flop* $kind] ? "flop" : "logic"}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
}
close $file
set spare_nets [dict values $spare_nets]
puts "spare: [llength $spares] cells and [llength $spare_nets] tie nets created"
check_placement -verbose

# Keep every spare as it is
foreach inst $spares {
  $inst setDoNotTouch 1
}
set_dont_touch [get_cells spare_*]

# Route the tie nets and the nets that broke a rule
global_route -start_incremental
set routed [dict create]
foreach net $spare_nets {
  dict set routed [$net getName] $net
}
foreach name [dict keys $conflicts] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare: net $name of the rule check is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name $net
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 0
puts "spare: [dict size $routed] nets routed"

# Measure the layout with spares before fill
set file [open $out/spared.summary w]
puts $file "stage spared"
puts $file [format "utilization %.1f%%" [utilization]]
close $file
puts [format "spare: utilization %.1f%% before fill" [utilization]]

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
  error "spare: $open_supplies supply pins are on no net after fill"
}
check_placement -verbose
source_hooks final
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set broken [regexp -all {violation type} [read $file]]
close $file
if {$broken} {
  error "spare: $broken rule violations in the layout with spares, see $out/drc.rpt"
}

# Save before extraction, which drops the router's patches
save_stage final 1
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
write_spef $out/final.spef
report_corners final
report_stage final

# List what the insertion did to the start cells
set file [open $out/spare_cells.txt w]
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
puts "spare: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
 moved [dict get $counts moved], nets routed [dict size $routed]"
