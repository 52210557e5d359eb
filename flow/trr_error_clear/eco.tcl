# Error-clear change on the routed top

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_clocked_stage $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_layers -clock $route_layers

# Read the changed cones
set roots {}
set gates {}
set boundary [dict create]
set file [open $::env(CONES)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    root {
      lappend roots [lrange $line 1 end]
    }
    gate {
      lappend gates [lrange $line 1 end]
    }
    net {
      dict set boundary [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $file
puts "eco: [llength $roots] register inputs, [llength $gates] gates, [dict size $boundary] boundary nets"

# Note the released cells
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}

# Count the loads of a net
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Find the net behind a port's input buffer
# A cone gate on the port net itself would leave the port without its own buffer.
proc port_source {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Take fillers out and start the routing session
# The fillers come back after placement where they still fit, under the same names.
remove_fillers
global_route -start_incremental

# Map the cone's nets onto the routed design
# Boundary nets are register, block and port nets of the routed top, found by name. The cone's own nets are new.
set touched [dict create]
set nets [dict create]
dict for {name source} $boundary {
  if {[lindex $source 0] eq "port"} {
    set net [port_source [lindex $source 1]]
  } else {
    lassign $source kind inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: $inst_name, which feeds the changed cones, is not in the routed top"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $eco_prefix$name]
      $iterm connect $net
    }
  }
  dict set nets $name $net
  dict set touched [$net getName] $net
}

# Build the cone gates
set added {}
foreach gate $gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $eco_prefix[string trim $name _]]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      set net [odb::dbNet_create $block $eco_prefix[string trim $net_name _]]
      dict set nets $net_name $net
      dict set touched [$net getName] $net
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}
global_connect

# Move each changed register input onto its new cone
set old_nets {}
foreach root $roots {
  lassign $root inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: register $inst_name is not in the routed top"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}

# Remove the gates that no longer drive anything
# Registers, clock gates, blocks and kept cells stay even when idle. Each removed gate's inputs are looked at in turn.
set removed {}
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[load_count $net]} {
    dict set touched $net_name $net
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL)} [[$driver getMaster] getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    } else {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  lappend old_nets {*}$inputs
}
puts "eco: [llength $added] gates added, [llength $removed] gates removed"

# Place the new gates beside the pins they join
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" || [$other_inst getPlacementStatus] eq "UNPLACED"} continue
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setPlacementStatus PLACED
}

# Place the new gates twice, since a gate's first place leans on its neighbours' first guesses
foreach round {1 2} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

# Hold every released cell while the new ones are legalized
proc hold_released {status} {
  global released
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus $status
    }
  }
}
hold_released FIRM
detailed_placement
hold_released PLACED
check_placement -verbose

# Keep every cell and net that the change does not touch
proc keep_untouched {} {
  global touched
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      lappend nets [$net getName]
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    set free 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]]} {
        set free 1
      }
    }
    if {!$free && ![$inst isDoNotTouch]} {
      lappend insts [$inst getName]
    }
  }
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells $insts]
  return [list $nets $insts]
}
# The repair waits for extracted wires, because placement estimates on the routed top read hundreds of picoseconds
# worse than its wires and would pad the change with needless buffers.
set kept [keep_untouched]

# Route the touched nets
# Their old wires go first, since they may reach pins that are gone. Nets that are kept keep their wires.
set rerouted 0
set kept_nets [dict create]
foreach name [lindex $kept 0] {
  dict set kept_nets $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kept_nets [$net getName]]} continue
  if {[$net isDoNotTouch] && [$net getWire] ne "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Repair the touched nets alone on extracted wires
# Every other cell and net is kept as it is, so the released timing stays where it is not touched.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
report_corners eco_routed
hold_released FIRM
source_hooks eco_routed
hold_released PLACED
unset_dont_touch [get_nets [lindex $kept 0]]
unset_dont_touch [get_cells [lindex $kept 1]]

# Fill and check
filler_placement $filler_cells
global_connect
check_placement -verbose
source_hooks final
drt::check_drc -output_file $out/drc.rpt

# Save before extraction, which drops the router's patches
save_stage final 1
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# Extract and report
dict for {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
write_spef $out/final.spef
report_corners final
report_stage final

# List what the change did to the released cells
set file [open $out/eco_cells.txt w]
set counts [dict create added 0 removed 0 resized 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $released $name]} {
    puts $file "added $name $master"
    dict incr counts added
  } elseif {[dict get $released $name] ne $master} {
    puts $file "resized $name [dict get $released $name] $master"
    dict incr counts resized
  }
}
dict for {name master} $released {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
    puts $file "removed $name $master"
    dict incr counts removed
  }
}
close $file
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], nets routed again $rerouted"
