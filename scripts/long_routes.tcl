# Long top-level routes on extracted wires

set started [clock seconds]

# Stop on a fault that leaves nothing to time
proc give_up {text} {
  puts "route: FAIL $text"
  exit 1
}

# Check the run's inputs
foreach name {KIT DESIGN OUT INPUT SDC FLOW THREADS BLOCK_LEFS BLOCK_LIBS} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set part [expr {[info exists ::env(PART)] ? $::env(PART) : $::env(DESIGN)}]
set rules $::env(KIT)/rcx_patterns.rules
set inputs [list $::env(INPUT) $::env(SDC) $rules $::env(FLOW)/common.tcl $::env(FLOW)/$part/settings.tcl \
  {*}$::env(BLOCK_LEFS) {*}$::env(BLOCK_LIBS)]
foreach input $inputs {
  if {![file isfile $input]} {
    give_up "missing $input"
  }
}
set scale [expr {[info exists ::env(LONG_ROUTE_SCALE)] ? $::env(LONG_ROUTE_SCALE) : 1}]
if {![string is double -strict $scale] || $scale <= 0} {
  give_up "LONG_ROUTE_SCALE is not a positive number ($scale)"
}

# Open the routed top at both corners
source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
if {[catch {open_clocked_stage $::env(INPUT)} message]} {
  give_up "cannot open $::env(INPUT): $message"
}
set corner slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "route: $part $::env(INPUT), $corner corner, $::env(SDC)"

# Collect the routes
# One register bank broadcasts the return bus to every slice, so each slice's pins are timed as a route of their own.
set routes {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend routes "return_bus to u_slice$index" u_return_bus.ret_data_q* u_slice$index/ret_*
}
lappend routes passthru u_passthru.stage2_q* pt_out*
set ends {}
foreach {route starts finishes} $routes {
  set from [get_cells -quiet $starts]
  set to [expr {$route eq "passthru" ? [get_ports -quiet $finishes] : [get_pins -quiet $finishes]}]
  if {[llength $from] == 0 || [llength $to] == 0} {
    give_up "$route: no $starts or no $finishes in the design"
  }
  dict set ends $route [list $from $to]
}

# Find the worst setup path of a route and its slack in ps
proc worst_path {route} {
  global ends corner
  lassign [dict get $ends $route] from to
  set path [lindex [find_timing_paths -path_delay max -from $from -to $to -scenes $corner -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    give_up "$route: no timed path"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    give_up "$route: no setup slack ($slack)"
  }
  list $path $slack
}

# Time every route with the last extraction
proc time_routes {label} {
  global routes results
  foreach {route starts finishes} $routes {
    lassign [worst_path $route] path slack
    dict set results $label $route $slack
    puts [format "route: %s at %s wires, setup slack %.1f ps" $route $label $slack]
  }
}

# Find each layer's rules by its routing level
# The rules number their metals by routing level, so Metal N is the Nth routing layer of the LEF. The level is
# taken from the technology and checked against the layer count and each table's wire width.
set routing_layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    incr routing_layers
  }
}
set file [open $rules]
set lines [split [read $file] \n]
close $file
set counts [lsearch -all -inline -regexp $lines {^LayerCount\s}]
if {[llength $counts] != 1 || [lindex $counts 0 1] != $routing_layers} {
  give_up "rules $rules give [join $counts {, }], the technology has $routing_layers routing layers"
}
set levels {}
dict for {name resistance} $slow_wire_resistance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} {
    give_up "no routing layer $name in the technology"
  }
  set level [$layer getRoutingLevel]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set index [lsearch -exact $lines "Metal $level RESOVER 0"]
  if {$index < 0 || ![regexp {^DIST count \d+ width (\S+)$} [lindex $lines $index+1] -> table_width]
      || ![string is double -strict $table_width] || abs($table_width - $width) > 1e-6} {
    give_up "rules table Metal $level RESOVER 0 does not match $name, $width um wide"
  }
  dict set levels $level [list $name [expr {$resistance * $scale}]]
}

# Give the upper straps their resistance, as the final stage does
dict for {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Extract with the kit's rules
if {[catch {extract_parasitics -ext_model_file $rules {*}[hook_options extraction]} message]} {
  give_up "extraction with $rules: $message"
}
time_routes kit

# Write the rules at the references' resistance
# Only the rows of the resistance tables of these layers change. Every row ends in the resistance per micron.
set reference_rules $out/rcx_patterns_reference.rules
set table ""
set kit_values {}
set changed {}
set copy {}
foreach line $lines {
  if {[regexp {^Metal (\d+) (\S+)} $line -> level kind]} {
    set table [expr {$kind eq "RESOVER" && [dict exists $levels $level] ? $level : ""}]
  } elseif {$table ne "" && [regexp {^\s*[-0-9.]} $line]} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields end]]} {
      give_up "cannot read the resistance row '$line' of Metal $table"
    }
    dict lappend kit_values $table [lindex $fields end]
    dict incr changed $table
    set line [join [lreplace $fields end end [format %g [lindex [dict get $levels $table] 1]]]]
  }
  lappend copy $line
}
dict for {level entry} $levels {
  lassign $entry name resistance
  if {![dict exists $changed $level]} {
    give_up "no resistance rows for $name (Metal $level) in $rules"
  }
  set values [lsort -unique -real [dict get $kit_values $level]]
  puts [format "route: %s is Metal %d of the rules, %d rows from %s to %g kohm/um" $name $level \
    [dict get $changed $level] [join $values /] $resistance]
}
set file [open $reference_rules w]
puts -nonewline $file [join $copy \n]
close $file
if {$scale != 1} {
  puts "route: reference resistance scaled by $scale"
}

# Extract with the references' resistance
if {[catch {extract_parasitics -ext_model_file $reference_rules {*}[hook_options extraction]} message]} {
  give_up "extraction with $reference_rules: $message"
}
time_routes reference

# Place of a pin or instance in um
proc place_of {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Wire length of a net per routing layer in um
# A segment's shape runs half a width past each end, so its length is the long side less the short one.
proc layer_lengths {net_name} {
  global block dbu
  set lengths {}
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    give_up "no net $net_name in the layout"
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} continue
    set dx [$shape getDX]
    set dy [$shape getDY]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  dict map {layer length} $lengths {expr {double($length) / $dbu}}
}

# Format lengths per layer
proc format_lengths {lengths} {
  set text {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  expr {[llength $text] ? "[join $text {, }] um" : "no wire"}
}

# Report the worst reference path of each route
# A net's lengths cover the whole net, with branches to loads off the path.
set report $out/long_routes.rpt
set file [open $report w]
close $file
foreach {route starts finishes} $routes {
  lassign [worst_path $route] path slack
  lassign [dict get $ends $route] from to
  sta::with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -scenes $corner -format full_clock_expanded \
      -fields {net capacitance slew input_pins} -digits 1
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported] || abs($reported - $slack) > 0.06} {
    give_up "$route: the report does not show the worst path ([format %.1f $slack] ps)"
  }

  # Walk the path stage by stage
  set points [$path points]
  set start [lindex $points 0]
  set finish [lindex $points end]
  set previous [place_of [$start pin]]
  set start_place $previous
  set arrival [sta::time_sta_ui [$start arrival]]
  set totals {}
  set buffers 0
  set inverters 0
  set stages {}
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set driver [lindex $points $index]
    if {![[$driver pin] is_driver]} continue
    set load [lindex $points $index+1]
    set cell [get_cells -of_objects [$driver pin]]
    set master [get_property $cell ref_name]
    set library_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$library_cell ne "" && [get_property $library_cell is_buffer]} {
      incr buffers
    } elseif {$library_cell ne "" && [get_property $library_cell is_inverter]} {
      incr inverters
    }
    set place [place_of [$driver pin]]
    set step [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
    set driven [sta::time_sta_ui [$driver arrival]]
    set reached [sta::time_sta_ui [$load arrival]]
    set net [get_full_name [get_nets -of_objects [$driver pin]]]
    set lengths [layer_lengths $net]
    dict for {layer length} $lengths {
      dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
    }
    set delay [expr {$index ? [format "%.1f ps" [expr {$driven - $arrival}]] : "launch"}]
    lappend stages [format "  %-40s %-22s at (%5.1f, %5.1f), step %5.1f um, out %5.1f ps, cell %8s, wire %5.1f ps, %s: %s" \
      [get_full_name $cell] $master {*}$place $step $driven $delay [expr {$reached - $driven}] $net [format_lengths $lengths]]
    set previous $place
    set arrival $reached
  }
  set finish_place [place_of [$finish pin]]
  set apart [expr {abs([lindex $finish_place 0] - [lindex $start_place 0]) + abs([lindex $finish_place 1] - [lindex $start_place 1])}]
  set repeaters [expr {[llength $stages] - 1}]

  # Print and keep the path's detail
  puts [format "route: %s reference path %s to %s, %d repeaters (buffers %d, inverters %d), start (%.1f, %.1f) to end (%.1f, %.1f), %.1f um apart" \
    $route [get_full_name [$start pin]] [get_full_name [$finish pin]] $repeaters $buffers $inverters \
    {*}$start_place {*}$finish_place $apart]
  puts "route: $route reference path wires [format_lengths $totals]"
  set file [open $report a]
  puts $file [format "%s at reference wires, setup slack %.1f ps, kit wires %.1f ps" $route $slack \
    [dict get $results kit $route]]
  puts $file [join $stages \n]
  puts $file "  wires [format_lengths $totals]\n"
  puts $file $text
  close $file
}

# Judge the reference slacks
set failed {}
dict for {route slack} [dict get $results reference] {
  if {$slack < 0} {
    lappend failed [format "%s %.1f ps" $route $slack]
  }
}
set time [expr {[clock seconds] - $started}]
if {[llength $failed]} {
  puts "route: FAIL at reference wires: [join $failed {, }] ($time s)"
  exit 1
}
set worst [lindex [lsort -real [dict values [dict get $results reference]]] 0]
puts [format "route: PASS every long route keeps setup slack at reference wires, worst %.1f ps (%d s)" $worst $time]
