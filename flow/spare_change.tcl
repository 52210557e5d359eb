# Metal-only change on spares

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl

# Open the routed layout
# A top is read from its DEF with the blocks' abstracts where START_DEF names one, as the spare insertion reads it.
if {[info exists ::env(START_DEF)] && $::env(START_DEF) ne ""} {
  read_corner_libs
  read_lefs
  read_def $::env(START_DEF)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set ::clock_tree_built 1
  setup_timing
  set_propagated_clock [all_clocks]
  set start $::env(START_DEF)
} else {
  open_clocked_stage $::env(INPUT)
  set start $::env(INPUT)
}
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $route_layers
if {[info exists strap_resistance]} {
  dict for {layer resistance} $strap_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set change $::env(CHANGE)
puts "change: $part from $start, edits of $change"

# Keep every spare as it is
# A DEF carries no dont_touch, so the flag is set again here. Each edit lifts it on its own cell for that edit only.
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]{3}_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Time the start layout on its own parasitics
set start_spef [file rootname $start].spef
if {[file exists $start_spef]} {
  read_spef $start_spef
} else {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
}
report_corners start

# List every cell with its master and place, fill included
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]
set file [open $out/start_cells.txt w]
dict for {name place} $start_places {
  puts $file [list $name {*}$place]
}
close $file

# Read the change
# Lines are "cut INSTANCE PIN", "connect INSTANCE PIN NET", "allow cell INSTANCE" and "allow clock NET". Names are
# written as the database gives them, backslashes included.
set edits {}
set allowed_cells {}
set allowed_clocks {}
set file [open $change]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} continue
  set where "change: $change line $number"
  switch -- [lindex $words 0] {
    cut - connect {
      set size [expr {[lindex $words 0] eq "cut" ? 3 : 4}]
      if {[llength $words] != $size} {
        error "$where should read \"[lindex $words 0] INSTANCE PIN[expr {$size == 4 ? " NET" : ""}]\""
      }
      lappend edits [list $number {*}$words]
    }
    allow {
      if {[llength $words] != 3 || [lindex $words 1] ni {cell clock}} {
        error "$where should read \"allow cell INSTANCE\" or \"allow clock NET\""
      }
      if {[lindex $words 1] eq "cell"} {
        lappend allowed_cells [lindex $words 2]
      } else {
        lappend allowed_clocks [lindex $words 2]
      }
    }
    default {
      error "$where has no edit \"[lindex $words 0]\""
    }
  }
}
close $file
puts "change: [llength $edits] edits, [llength $allowed_cells] cells and [llength $allowed_clocks] clock nets allowed beyond the spares"

# Tell a clock net by its type or by a clock pin on it
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return 1
    }
  }
  return 0
}

# Name the drivers of a net, input ports included
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# Give the worst slack through a pin at one corner
proc pin_slack {pin corner delay} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return "unconstrained"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Move a pin onto a net, or off its net for NULL
# The database refuses any move on a kept cell or net, so their dont_touch is lifted for the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set kept_nets [lmap each $nets {$each isDoNotTouch}]
  $inst setDoNotTouch 0
  foreach each $nets {
    $each setDoNotTouch 0
  }
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach each $nets kept_net $kept_nets {
    $each setDoNotTouch $kept_net
  }
  $inst setDoNotTouch $kept
}

# Note the start slack through the allowed cells' input pins
set watched [dict create]
foreach edit $edits {
  lassign $edit number verb instance pin
  set inst [$block findInst $instance]
  if {$instance in $allowed_cells && $inst ne "NULL" && [$inst findITerm $pin] ne "NULL"
      && [[$inst findITerm $pin] isInputSignal] && ![dict exists $watched $instance/$pin]} {
    dict set watched $instance/$pin [list [pin_slack $instance/$pin slow max] [pin_slack $instance/$pin fast min]]
  }
}

# Apply the edits in order
global_route -start_incremental
set touched [dict create]
set edited {}
set summary {}
foreach edit $edits {
  lassign $edit number verb instance pin net_name
  set where "change: $change line $number"
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "$where names no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "$where names no signal pin $pin of $instance ([[$inst getMaster] getName])"
  }
  if {![regexp {^spare_[0-9]{3}_} $instance] && $instance ni $allowed_cells} {
    error "$where edits $instance/$pin, which is no spare; the change must say 'allow cell $instance'"
  }
  set old [$iterm getNet]
  if {$verb eq "cut"} {
    if {$old eq "NULL"} {
      error "$where cuts $instance/$pin, which is on no net"
    }
    set net $old
  } else {
    if {$old ne "NULL"} {
      error "$where connects $instance/$pin, which is still on [$old getName]; cut it first"
    }
    set net [$block findNet $net_name]
  }
  if {$net ne "NULL" && [is_clock_net $net] && [$net getName] ni $allowed_clocks} {
    error "$where edits clock net [$net getName]; the change must say 'allow clock [$net getName]'"
  }

  # Cut a pin off its net
  if {$verb eq "cut"} {
    move_pin $iterm NULL
    dict set touched [$net getName] $net
    lappend edited $iterm
    lappend summary "cut $instance/$pin from [$net getName]"
    puts "change: [lindex $summary end]"
    continue
  }

  # Connect a free pin to a net, created if new
  set state ""
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    set state " (new)"
  } elseif {[$iterm isOutputSignal] && [llength [drivers_of $net]]} {
    error "$where connects output $instance/$pin to $net_name, which [join [drivers_of $net] {, }] already drives"
  }
  move_pin $iterm $net
  dict set touched $net_name $net
  lappend edited $iterm
  lappend summary "connect $instance/$pin to $net_name$state"
  puts "change: [lindex $summary end]"
}

# Stop on an input left open or a net without exactly one driver
foreach iterm $edited {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    error "change: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left on no net"
  }
}
dict for {name net} $touched {
  set drivers [drivers_of $net]
  if {[llength $drivers] > 1} {
    error "change: net $name has [llength $drivers] drivers: [join $drivers {, }]"
  }
  if {![llength $drivers] && [llength [$net getITerms]]} {
    error "change: net $name has loads and no driver"
  }
}

# Route the changed nets alone
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 0
set routed [lsort [dict keys $touched]]
puts "change: [llength $routed] nets routed: [join $routed]"

# Check the wiring
source_hooks final
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set broken [regexp -all {violation type} [read $file]]
close $file
if {$broken} {
  error "change: $broken rule violations after the change, see $out/drc.rpt"
}

# Compare every cell and fill cell with the start
set end_places [cell_places]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name place} $end_places {
  if {![dict exists $start_places $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    dict incr counts resized
  } elseif {[dict get $start_places $name] ne $place} {
    dict incr counts moved
  }
}
dict for {name place} $start_places {
  if {![dict exists $end_places $name]} {
    dict incr counts removed
  }
}
puts "change: cells added [dict get $counts added], removed [dict get $counts removed],\
 resized [dict get $counts resized], moved [dict get $counts moved]"
if {[tcl::mathop::+ {*}[dict values $counts]]} {
  error "change: a metal-only change must leave every cell and fill cell as it was"
}

# Save before extraction, which drops the router's patches
save_stage final 1
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
write_spef $out/final.spef
report_corners final
report_stage final

# Report the slack through the allowed pins and sum up
dict for {pin slacks} $watched {
  lassign $slacks setup hold
  lappend summary "$pin setup at slow $setup -> [pin_slack $pin slow max] ps, hold at fast $hold -> [pin_slack $pin fast min] ps"
  puts "change: [lindex $summary end]"
}
lappend summary "[llength $edits] edits, [llength $routed] nets routed, $broken rule violations"
puts "change: [lindex $summary end]"
set file [open $out/change.summary w]
puts $file [join $summary \n]
close $file
