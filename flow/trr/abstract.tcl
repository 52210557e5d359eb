# Top views for the chip

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
set corner [string tolower $::env(CORNER)]

# Read the slices' view of this corner
# The build names the slow view, and the others lie beside it.
set ::env(BLOCK_LIBS) [regsub {_ss\.lib$} [string trim $::env(BLOCK_LIBS)] "_$corner.lib"]
read_libs
read_db $::env(INPUT)

# Time the routed top without the port drivers
# The driving cell would be counted into every arc of the view, so the constraints are read without it.
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/setRC.tcl
source_hooks timing
set_propagated_clock [all_clocks]
dict for {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]

# Write this corner's view
# Each corner is written in a session of its own, since a second corner loaded would give every view the slow clock-to-output.
write_timing_model -library_name trr_$corner $out/trr_$corner.lib
puts "stage: wrote $out/trr_$corner.lib"
if {$corner ne "ss"} {
  exit
}

# Write the abstract with the slow view
# Shapes near the edge are written as drawn and each on its own, as for the slice, so a wire from outside reaches
# every pin along its own track.
write_abstract_lef -bloat_factor 0 {*}[hook_options abstract] $out/trr_drawn.lef
puts "stage: wrote $out/trr_drawn.lef"

# Give each pin the obstruction shapes that overlap it
# They are the same metal as the pin and belong to its net. Left as obstructions, they would stand in the end-of-line
# keep-out of the pin, and a router outside would count each pin against the block.
set edge_wire 1.5
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}
set file [open $out/trr_drawn.lef]
set lines [split [read $file] \n]
close $file

# Collect the pin shapes and the small obstructions by layer
# Supply shapes off the grid's pin layer are only the ends of rails and M8 straps at the die edge. They go to the
# obstructions, so that the chip's grid joins the block on its supply pin layer alone.
set pins {}
set obstructions {}
set supply_layers {}
set supply_ends {}
set section ""
set layer ""
set index 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set section $name
  } elseif {[regexp {^  OBS} $line]} {
    set section OBS
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$section in {VDD VSS} && $layer ne $supply_pin_layer} {
      dict set supply_layers $index $layer
    }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    if {$section eq "OBS"} {
      if {max($x2 - $x1, $y2 - $y1) <= $edge_wire} {
        dict set obstructions $index [list $layer [list $x1 $y1 $x2 $y2]]
      }
    } elseif {$section in {VDD VSS} && $layer ne $supply_pin_layer} {
      dict set supply_ends $index [list $layer [list $x1 $y1 $x2 $y2]]
    } elseif {$section ne ""} {
      dict lappend pins $section [list $layer [list $x1 $y1 $x2 $y2]]
    }
  }
  incr index
}

# Move each obstruction that overlaps a pin shape, or a shape already moved, into that pin
set moved {}
set growing 1
while {$growing} {
  set growing 0
  dict for {line shape} $obstructions {
    if {[dict exists $moved $line]} continue
    lassign $shape layer box
    dict for {name shapes} $pins {
      set hit 0
      foreach pin_shape $shapes {
        if {[lindex $pin_shape 0] eq $layer && [overlaps [lindex $pin_shape 1] $box]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict lappend pins $name $shape
        dict set moved $line $name
        set growing 1
        break
      }
    }
  }
}

# Write the abstract with the moved shapes in their pins' ports and the supply ends in the obstructions
set file [open $out/trr.lef w]
set index 0
set section ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set section $name
  }
  if {[regexp {^    END$} $line] && $section ne "" && $section ne "OBS"} {
    dict for {moved_line pin} $moved {
      if {$pin ne $section} continue
      lassign [dict get $obstructions $moved_line] layer box
      puts $file "      LAYER $layer ;"
      puts $file "        RECT  [join $box { }] ;"
    }
    set section ""
  }
  if {![dict exists $moved $index] && ![dict exists $supply_ends $index] && ![dict exists $supply_layers $index]} {
    puts $file $line
  }
  if {[regexp {^  OBS} $line]} {
    set section OBS
    dict for {end_line shape} $supply_ends {
      lassign $shape layer box
      puts $file "    LAYER $layer ;"
      puts $file "     RECT  [join $box { }] ;"
    }
  }
  incr index
}
close $file
puts "stage: wrote $out/trr.lef, [dict size $moved] obstruction shapes moved into their pins, [dict size $supply_ends] supply ends into the obstructions"
