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
set start_def [file rootname $start].def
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

# Find a pin of the start layout, or a port
proc find_pin {name where} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$where names no port $name"
    }
    return $bterm
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "$where names no cell [string range $name 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$where names no pin $name"
  }
  return $iterm
}

# Walk back from a pin through the drivers' named inputs to a net
# Each step is MASTER/PIN: the net's driver must be a MASTER, and the walk goes on from its input PIN. A net has one
# driver, so the walk finds one net or stops.
proc walk_back {start steps where} {
  set net [[find_pin $start $where] getNet]
  set trail [$net getName]
  foreach step $steps {
    lassign [split $step /] master pin
    set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : ""}
    }] {}]
    if {[llength $drivers] != 1} {
      error "$where: net [$net getName] has [llength $drivers] cell drivers, so the walk from $start stops"
    }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] getName] ne $master} {
      error "$where: net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not by a $master"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$where: [$inst getName] has no input $pin on a net"
    }
    set net [$iterm getNet]
    append trail " < [$inst getName]/$pin < [$net getName]"
  }
  return [list $net $trail]
}

# Read the change
# Lines are "cut INSTANCE PIN", "connect INSTANCE PIN NET", "allow cell INSTANCE", "allow clock NET" and "new NET".
# "net NAME pin INSTANCE/PIN", "net NAME back INSTANCE/PIN MASTER/PIN ..." and "cell NAME driver INSTANCE/PIN|NET"
# find a generated net or cell from a register pin, a port or a spare pin, and a later word $NAME stands for it. Names are
# written as the database gives them, backslashes included.
set edits {}
set allowed_cells {}
set allowed_clocks {}
set new_nets {}
set found [dict create]
set file [open $change]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} continue
  set where "change: $change line $number"
  set words [lmap word $words {
    if {[string index $word 0] ne "\$"} {
      set word
    } elseif {[dict exists $found [string range $word 1 end]]} {
      dict get $found [string range $word 1 end]
    } else {
      error "$where uses $word before it is found"
    }
  }]
  switch -- [lindex $words 0] {
    net {
      lassign $words - name how start
      if {$how eq "pin" && [llength $words] == 4} {
        set net [[find_pin $start $where] getNet]
        if {$net eq "NULL"} {
          error "$where: $start is on no net"
        }
        set trail [$net getName]
      } elseif {$how eq "back" && [llength $words] >= 5} {
        lassign [walk_back $start [lrange $words 4 end] $where] net trail
      } else {
        error "$where should read \"net NAME pin INSTANCE/PIN\" or \"net NAME back INSTANCE/PIN MASTER/PIN ...\""
      }
      dict set found $name [$net getName]
      puts "change: net $name is [$net getName], found from $start: $trail"
    }
    cell {
      lassign $words - name how start
      if {$how ne "driver" || [llength $words] != 4} {
        error "$where should read \"cell NAME driver INSTANCE/PIN\" or \"cell NAME driver NET\""
      }
      if {[string first / $start] >= 0} {
        set net [[find_pin $start $where] getNet]
      } elseif {[set net [$block findNet $start]] eq "NULL"} {
        error "$where names no net $start"
      }
      set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : ""}
      }] {}]
      if {[llength $drivers] != 1} {
        error "$where: net [$net getName] on $start has [llength $drivers] cell drivers"
      }
      dict set found $name [lindex $drivers 0]
      puts "change: cell $name is [lindex $drivers 0], the driver of $start"
    }
    new {
      if {[llength $words] != 2} {
        error "$where should read \"new NET\""
      }
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "$where: net [lindex $words 1] exists already"
      }
      lappend new_nets [lindex $words 1]
    }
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

# Give the worst setup and hold slack through a net, or of the paths to and from a clock net's sinks
proc net_slacks {net} {
  set slacks {}
  foreach {corner delay} {slow max fast min} {
    if {[is_clock_net $net]} {
      set sinks {}
      set clocks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set inst [$iterm getInst]
          lappend clocks [sta::db_to_sta_pin $iterm]
          foreach name {D SI} {
            if {[$inst findITerm $name] ne "NULL"} {
              lappend sinks [sta::db_to_sta_pin [$inst findITerm $name]]
            }
          }
        }
      }
      set paths [concat [find_timing_paths -to $sinks -path_delay $delay -corner $corner] \
        [find_timing_paths -from $clocks -path_delay $delay -corner $corner]]
    } else {
      set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -corner $corner]
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "unconstrained" : [format %.1f $worst]}]
  }
  return $slacks
}

# Tell a spare group's own tie net
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Note the start slack through every existing net that the change touches, tie nets aside
set watched [dict create]
foreach edit $edits {
  lassign $edit number verb instance pin net_name
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    continue
  }
  set net [expr {$verb eq "cut" ? [[$inst findITerm $pin] getNet] : [$block findNet $net_name]}]
  if {$net ne "NULL" && ![is_tie_net $net] && ![dict exists $watched [$net getName]]} {
    dict set watched [$net getName] [net_slacks $net]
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
    if {$net eq "NULL" && $net_name ni $new_nets} {
      error "$where names no net $net_name; a new net must be declared with \"new $net_name\""
    }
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

# Take off the touched nets' wiring, whole or only where it served pins that leave
# ROUTE_METHOD=whole routes every touched net again end to end. ROUTE_METHOD=keep takes off only each stub that served
# pins leaving its net and leaves the rest to the router to complete. ROUTE_METHOD=splice takes the stubs off the same
# way, routes each joining pin as a branch to the nearest kept wire in a scratch layout where every other wire is held,
# and joins the branches to the kept wiring here.
set route_method $::env(ROUTE_METHOD)
if {$route_method ni {whole keep splice}} {
  error "change: ROUTE_METHOD is whole, keep or splice, not $route_method"
}
set tech [[ord::get_db] getTech]
set lefs [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/fakeram_256x64.lef {*}[split [string trim $::env(BLOCK_LEFS)]]]

# Write a net's wiring from a list of wires, vias and patches
proc encode_wiring {net elements} {
  global block tech
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    lassign $element kind layer x1 y1 x2 y2
    if {$kind eq "via"} {
      lassign $element - via layer x1 y1
    }
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    if {$kind eq "wire"} {
      $encoder addPoint $x2 $y2
    } elseif {$kind eq "rect"} {
      $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
    } elseif {[$tech findVia $via] ne "NULL"} {
      $encoder addTechVia [$tech findVia $via]
    } else {
      $encoder addVia [$block findVia $via]
    }
  }
  $encoder end
}

if {$route_method eq "whole"} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  write_def $out/edited.def
  exec python3 scripts/route_shapes.py trim --start $start_def --edited $out/edited.def --lef {*}$lefs \
    --tcl $out/trimmed_wiring.tcl --report $out/stubs.txt >@ stdout
  source $out/trimmed_wiring.tcl
  dict for {name elements} $trimmed_wiring {
    encode_wiring [$block findNet $name] $elements
  }
  puts "change: [dict size $trimmed_wiring] nets trimmed, stubs in $out/stubs.txt"
}

# Route the branches in a scratch layout and join them to the kept wiring
if {$route_method eq "splice"} {
  file mkdir $out/branches
  write_def $out/edited.def
  exec python3 scripts/route_shapes.py hold --start $start_def --edited $out/edited.def --lef {*}$lefs \
    --layers [join $branch_layers ,] --tcl $out/branches/hold.tcl >@ stdout
  set env(EDITED_DEF) $out/edited.def
  set env(HOLD_TCL) $out/branches/hold.tcl
  set env(BRANCH_LAYERS) [lindex $branch_layers 0]-[lindex $branch_layers end]
  set env(BRANCH_SPACING) $branch_spacing
  set env(OUT) $out/branches
  exec {*}$::env(ROUTER) $::env(FLOW)/route_branches.tcl > $out/branches/branches.log 2>@1
  set env(OUT) $out
  set branch_nets [lmap line [split [exec grep -E {^route_(net|branch) } $out/branches/hold.tcl] \n] {lindex $line 1}]
  exec python3 scripts/route_shapes.py splice --edited $out/edited.def --routed $out/branches/routed.def --lef {*}$lefs \
    --nets {*}$branch_nets --tcl $out/spliced_wiring.tcl >@ stdout
  source $out/spliced_wiring.tcl
  dict for {name elements} $spliced_wiring {
    encode_wiring [$block findNet $name] $elements
  }
  file delete $out/edited.def
  global_route -end_incremental
  puts "change: [dict size $spliced_wiring] nets spliced"
} else {
  file delete $out/edited.def
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/route_drc.rpt -verbose 0
}
set routed [lsort [dict keys $touched]]
puts "change: [llength $routed] nets changed: [join $routed]"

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

# Report the slack through the touched and new nets and sum up
dict for {name slacks} $watched {
  lassign $slacks setup hold
  lassign [net_slacks [$block findNet $name]] end_setup end_hold
  lappend summary "net $name setup at slow $setup -> $end_setup ps, hold at fast $hold -> $end_hold ps"
  puts "change: [lindex $summary end]"
}
foreach name $new_nets {
  lassign [net_slacks [$block findNet $name]] end_setup end_hold
  lappend summary "new net $name setup at slow $end_setup ps, hold at fast $end_hold ps"
  puts "change: [lindex $summary end]"
}

# List the spares that the change takes, and the spare flops that join a clock tree
set used {}
foreach iterm $edited {
  set name [[$iterm getInst] getName]
  if {[regexp {^spare_[0-9]{3}_} $name] && $name ni $used} {
    lappend used $name
  }
}
set file [open $out/used_spares.txt w]
puts $file [join [lsort $used] \n]
close $file
set file [open $out/clocked_spares.txt w]
foreach name [lsort $used] {
  set clock [[$block findInst $name] findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![is_tie_net [$clock getNet]]} {
    puts $file $name
  }
}
close $file
lappend summary "[llength $edits] edits, [llength $routed] nets routed, $broken rule violations"
puts "change: [lindex $summary end]"
set file [open $out/change.summary w]
puts $file [join $summary \n]
close $file
