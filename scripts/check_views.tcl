# Hand-off views check

set level $::env(VIEWS_LEVEL)
if {[info exists ::env(VIEWS_SETTINGS)]} {
  source $::env(VIEWS_SETTINGS)
} else {
  source [file join [file dirname [info script]] .. flow $level settings.tcl]
}
set kit $::env(KIT)
set dir $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)
set work $::env(VIEWS_WORK)
set lef [expr {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne "" ? $::env(VIEWS_LEF) : "$dir/$level.lef"}]
set block [expr {[info exists ::env(VIEWS_BLOCK)] ? $::env(VIEWS_BLOCK) : ""}]
set block_dir [expr {[info exists ::env(VIEWS_BLOCK_DIR)] ? $::env(VIEWS_BLOCK_DIR) : ""}]
set corners {ss tt ff}
set modes {func shift}
set failures 0

# Stop on a fault that leaves nothing to check
proc give_up {text} {
  puts "views: FAIL  $text"
  exit 1
}

# Report one check
proc check {ok text} {
  global failures
  if {$ok} {
    puts "views: pass  $text"
  } else {
    puts "views: FAIL  $text"
    incr failures
  }
}

# Check the inputs
if {$part ni [list block {*}$modes]} {
  give_up "unknown part $part"
}
set files [list $dir/$level.gds $dir/$level.v $lef]
foreach mode $modes {
  lappend files $dir/${level}_$mode.sdc
}
foreach corner $corners {
  lappend files $dir/${level}_$corner.lib $dir/${level}_$corner.spef
}
if {$block ne ""} {
  lappend files $block_dir/$block.lef
  foreach corner $corners {
    lappend files $block_dir/${block}_$corner.lib
  }
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty $file"
  }
}
puts "views: $level, $part, from $dir"

# Read the netlist's ports
# Each port becomes one entry a bit, with its direction, and the declarations are kept for the wrapper. The module
# is found by plain search, since a pattern over the whole netlist ran for hours.
set file [open $dir/$level.v]
set text [read $file]
close $file
set start [string first "module $level " $text]
if {$start < 0} {
  set start [string first "module $level\(" $text]
}
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
  give_up "$dir/$level.v has no module $level"
}
set body [string range $text $start $end]
unset text
set ports {}
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body]
unset body
foreach {line direction range name} $declarations {
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  } else {
    dict set ports $name $direction
  }
}
if {![dict size $ports]} {
  give_up "$dir/$level.v declares no ports for $level"
}
puts "views: netlist $dir/$level.v has [dict size $ports] port bits"

# Read the technology, the cells and the block views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
if {$block ne ""} {
  read_lef $block_dir/$block.lef
}

# Read one corner's libraries of the kit
proc read_kit_libs {corner} {
  global kit
  set tag [string toupper $corner]
  foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set library [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
      if {[llength $library] != 1} {
        give_up "no single $group $flavour library at $tag"
      }
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
}

# Find the worst path of a corner, or give up if it has none
proc worst_path {corner delay args} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack {*}$args]
  if {![llength $ends]} {
    give_up "no $delay path at $corner"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    give_up "no finite $delay slack at $corner: $slack"
  }
  return [list $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
}

if {$part eq "block"} {
  # Check the GDS header
  set file [open $dir/$level.gds rb]
  set header [read $file 4]
  close $file
  check [expr {$header eq "\x00\x06\x00\x02"}] "$dir/$level.gds starts with a GDS header record"

  # Read the abstract
  read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    give_up "$lef has no macro $level"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  check [expr {[$master getType] eq "BLOCK"}] [format "%s is a %s of %.3f x %.3f um" $level [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # Collect pin shapes and obstructions
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list [$mterm getSigType] $shapes]
    } else {
      dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Compare the pins with the netlist's ports
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
      lappend turned $name
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  check [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "[dict size $pins] signal pins against the netlist: [llength $missing] missing ([join [lrange $missing 0 2] {, }]),\
 [llength $extra] extra ([join [lrange $extra 0 2] {, }]), [llength $turned] with another direction"

  # Find each pin's edge and layer
  # A pin belongs to the edge that one of its shapes touches, and its layer must be the one that the settings give that edge.
  set edge_layers {}
  foreach edge {north south west east} {
    dict set edge_layers $edge [expr {[info exists pin_layers] ? [dict get $pin_layers $edge] : $pin_layer}]
  }
  set counts {}
  set off_edge {}
  set wrong_layer {}
  dict for {name pin} $pins {
    set edge ""
    foreach shape [lindex $pin 1] {
      lassign $shape layer x1 y1 x2 y2
      if {$y2 == $height} {
        set edge north
      } elseif {$y1 == 0} {
        set edge south
      } elseif {$x1 == 0} {
        set edge west
      } elseif {$x2 == $width} {
        set edge east
      } else {
        continue
      }
      break
    }
    if {$edge eq ""} {
      lappend off_edge $name
      continue
    }
    dict incr counts "$edge $layer"
    if {$layer ne [dict get $edge_layers $edge]} {
      lappend wrong_layer $name
    }
  }
  foreach key [lsort [dict keys $counts]] {
    puts "views: pins on the [lindex $key 0] edge, [lindex $key 1]: [dict get $counts $key]"
  }
  check [expr {![llength $off_edge]}] "every signal pin reaches the edge ([llength $off_edge] do not: [join [lrange $off_edge 0 2] {, }])"
  check [expr {![llength $wrong_layer]}] "every signal pin is on its edge's layer ([llength $wrong_layer] are not: [join [lrange $wrong_layer 0 2] {, }])"

  # Check that no obstruction overlaps a pin on its layer
  # A pin's wire may end on the closed interior, so shapes that only abut are allowed. Obstructions are sorted into
  # 5 um bins, so each pin shape is compared with its neighbours only.
  set bin [expr {5 * $dbu}]
  set bins {}
  dict for {layer boxes} $obstructions {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
          dict lappend bins "$layer $column $row" $box
        }
      }
    }
  }
  set blocked {}
  dict for {name pin} $pins {
    foreach shape [lindex $pin 1] {
      lassign $shape layer x1 y1 x2 y2
      for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
          if {![dict exists $bins "$layer $column $row"]} continue
          foreach box [dict get $bins "$layer $column $row"] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
              lappend blocked $name
            }
          }
        }
      }
    }
  }
  set blocked [lsort -unique $blocked]
  check [expr {![llength $blocked]}] "no obstruction overlaps a signal pin on its layer ([llength $blocked] overlapped: [join [lrange $blocked 0 2] {, }])"

  # Check the supply pins
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      check 0 "$name is a supply pin"
      continue
    }
    lassign [dict get $supplies $name] kind shapes
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    check [expr {$kind eq $type && $layers eq [list $supply_pin_layer]}] "$name is a $kind pin of [llength $shapes] shapes on [join $layers {, }]"
  }

  # Report the obstructions by layer
  # The share is that of the block's area under the layer's largest shape, which shows where a layer is closed.
  foreach layer [lsort -dictionary [dict keys $obstructions]] {
    set largest 0.0
    foreach box [dict get $obstructions $layer] {
      lassign $box x1 y1 x2 y2
      set largest [expr {max($largest, double($x2 - $x1) * ($y2 - $y1))}]
    }
    puts [format "views: obstructions on %s: %d shapes, the largest over %.0f%% of the block" $layer \
      [llength [dict get $obstructions $layer]] [expr {100.0 * $largest / (double($width) * $height)}]]
  }

  # Read each corner's Liberty view
  define_corners {*}$corners
  foreach corner $corners {
    read_kit_libs $corner
    read_liberty -corner $corner $dir/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      check 0 "$dir/${level}_$corner.lib holds no cell $level in a library ${level}_$corner"
      continue
    }
    set bits {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
      if {![$pin is_bus]} {
        dict set bits [get_name $pin] [get_property $pin direction]
      }
    }
    set differ 0
    dict for {name direction} $ports {
      if {![dict exists $bits $name] || [dict get $bits $name] ne $direction} {
        incr differ
      }
    }
    incr differ [expr {[dict size $bits] - [dict size $ports]}]
    check [expr {$differ == 0}] "${level}_$corner.lib has the netlist's [dict size $ports] port bits ($differ differ)"
  }
  if {$failures} {
    give_up "$level $part: $failures checks failed before timing"
  }

  # Time the Liberty views in a wrapper
  # The ports have no delay, so the slacks only show that every view is read and timed.
  file mkdir $work
  set wrapper $work/${level}_wrapper.v
  set file [open $wrapper w]
  set names [lmap {line direction range name} $declarations {set name}]
  puts $file "module ${level}_wrapper ([join $names {, }]);"
  foreach {line direction range name} $declarations {
    puts $file "  $direction $range$name;"
  }
  puts $file "  $level u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_wrapper
  set file [open $dir/${level}_func.sdc]
  foreach line [split [read $file] \n] {
    if {[string match create_clock* $line]} {
      eval $line
    }
  }
  close $file
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set output_slacks {}
  foreach corner $corners {
    lassign [worst_path $corner max] setup setup_end
    lassign [worst_path $corner min] hold hold_end
    lassign [worst_path $corner max -to [all_outputs]] output output_end
    dict set output_slacks $corner $output
    puts [format "views: %s Liberty, setup %.1f ps at %s, hold %.1f ps at %s, outputs %.1f ps" $corner $setup $setup_end $hold $hold_end $output]
  }

  # Check that each view has its own corner's delays
  # A view written with the slow corner loaded beside its own gives the slow clock-to-output at every corner.
  check [expr {[dict get $output_slacks ss] < [dict get $output_slacks tt] && [dict get $output_slacks tt] < [dict get $output_slacks ff]}] \
    [format "output slack grows from SS to TT to FF (%.1f, %.1f, %.1f ps)" {*}[dict values $output_slacks]]
} else {
  # Read the netlist at each corner
  define_corners {*}$corners
  foreach corner $corners {
    read_kit_libs $corner
    if {$block ne ""} {
      read_liberty -corner $corner $block_dir/${block}_$corner.lib
    }
  }
  read_verilog $dir/$level.v
  link_design $level

  # Annotate each corner's parasitics
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $dir/${level}_$corner.spef} message]} {
      give_up "cannot read $dir/${level}_$corner.spef: $message"
    }
  }

  # Check that every loaded net is annotated
  # Drivers of nothing, such as the job's reserved bits or an adder's unused carry, have no parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    give_up "no count in the parasitic annotation report"
  }
  set unannotated {}
  set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)(Found|$)} $annotation] 1]
  foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} continue
    lappend unannotated $name
  }
  check [expr {![llength $unannotated]}] "every loaded driver has parasitics ([llength $unannotated] have none: [join [lrange $unannotated 0 2] {, }])"

  # Read the mode's constraints and time each corner
  # The slacks are reported, not judged, since the sign-off command times the layout itself.
  if {[catch {read_sdc $dir/${level}_$part.sdc} message]} {
    give_up "cannot read $dir/${level}_$part.sdc: $message"
  }
  check [expr {[llength [all_clocks]] > 0}] "${level}_$part.sdc defines [llength [all_clocks]] clocks"
  foreach corner $corners {
    lassign [worst_path $corner max] setup setup_end
    lassign [worst_path $corner min] hold hold_end
    puts [format "views: %s %s, setup %.1f ps at %s, hold %.1f ps at %s" $part $corner $setup $setup_end $hold $hold_end]
  }
}

# Verdict
if {$failures} {
  puts "views: FAIL  $level $part, $failures checks failed"
  exit 1
}
puts "views: PASS  $level $part"
exit 0
