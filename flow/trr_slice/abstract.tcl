# Slice views for the top

source $::env(FLOW)/common.tcl
read_libs
read_db $::env(INPUT)

# Time the routed slice without the port drivers
# The driving cell would be counted into every arc of the view, so the constraints are read without it.
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/setRC.tcl
source_hooks timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]

# Write this corner's view
# Each corner is written in a session of its own, since a second corner loaded would give every view the slow clock-to-output.
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name trr_slice_$corner $out/trr_slice_$corner.lib
puts "stage: wrote $out/trr_slice_$corner.lib"

# Write the abstract with the slow view
# Shapes are written as drawn, each on its own, so the top reaches every pin along its own M5 track. With the layers closed
# past the edge, or with shapes merged there, the top's router could reach the pins only by vias onto them or by jogs beside
# them, which broke the spacing rules at the pins' pitch.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_factor 0 {*}[hook_options abstract] $out/trr_slice_drawn.lef
  puts "stage: wrote $out/trr_slice_drawn.lef"
}

# Give each pin the obstruction shapes that overlap it
# They are the same metal as the pin, so the wire inside the slice belongs to the pin's net. Left as obstructions, they
# stood in the end-of-line keep-out of every pin, and the sign-off router check counted each pin against the slice.
# Only the drawn wires near the edge move, never the closed interior.
set edge_wire 1.5
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}
if {$corner eq "ss"} {
  set file [open $out/trr_slice_drawn.lef]
  set lines [split [read $file] \n]
  close $file

  # Collect the pin shapes and the obstructions by layer
  set pins {}
  set obstructions {}
  set section ""
  set layer ""
  set index 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^  OBS} $line]} {
      set section OBS
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      if {$section eq "OBS"} {
        if {max($x2 - $x1, $y2 - $y1) <= $edge_wire} {
          dict set obstructions $index [list $layer [list $x1 $y1 $x2 $y2]]
        }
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

  # Write the abstract with the moved shapes in their pins' ports
  set file [open $out/trr_slice.lef w]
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
    if {[regexp {^  OBS} $line]} {
      set section OBS
    }
    if {![dict exists $moved $index]} {
      puts $file $line
    }
    incr index
  }
  close $file
  puts "stage: wrote $out/trr_slice.lef, [dict size $moved] obstruction shapes moved into their pins"
}
