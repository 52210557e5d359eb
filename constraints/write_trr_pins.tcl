# Top pin table

set kit $::env(KIT)
set floorplan $::env(PIN_FLOORPLAN)
set table $::env(PIN_TABLE)
set settings [expr {[info exists ::env(PIN_SETTINGS)] ? $::env(PIN_SETTINGS) : "flow/trr/settings.tcl"}]
source $settings

# Read the floorplan
puts "pins: floorplan $floorplan"
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
puts [format "pins: die %.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Stop on anything the table cannot hold
proc fail {text} {
  puts stderr "pins: $text"
  exit 1
}

# Find the slices, the cache macros and the spine
set slices {}
set macro_west $die_width
set macro_east 0
set spine_y 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "trr_slice"} {
    lappend slices $inst
    set spine_y [expr {max($spine_y, [$box yMax] + int($macro_halo * $dbu))}]
  } elseif {$master eq "fakeram_256x64"} {
    set macro_west [expr {min($macro_west, [$box xMin])}]
    set macro_east [expr {max($macro_east, [$box xMax])}]
  }
}
if {[llength $slices] != $slice_count || $macro_east == 0} {
  fail "the floorplan holds [llength $slices] slices and no cache macro pair"
}
set track [expr {int(0.048 * $dbu)}]
set centre [expr {int(round($die_width / double($track) / 2)) * $track}]
puts [format "pins: spine from y = %.3f, cache macros from x = %.3f to %.3f" \
  [expr {$spine_y / double($dbu)}] [expr {$macro_west / double($dbu)}] [expr {$macro_east / double($dbu)}]]

# Collect the supply shapes on each layer
# A via counts on its bottom and top layers.
set supply_shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        dict lappend supply_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# List the free tracks of an edge
# A track is closed where a supply shape on the pin's layer comes within a micron of the edge and within the layer's
# spacing and one more track of the pin, since the pin's wire would have to leave along it and the pin placer moves a
# pin on the next track off by one. Pins keep 2 um from the corners.
proc free_tracks {edge} {
  global block tech dbu die_width die_height pin_layers supply_shapes
  set layer [$tech findLayer [dict get $pin_layers $edge]]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set length $die_width
  } else {
    set tracks [$grid getGridY]
    set length $die_height
  }
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing] + [$layer getPitch]}]
  set reach $dbu
  set corner [expr {2 * $dbu}]
  set near {}
  foreach shape [expr {[dict exists $supply_shapes [$layer getName]] ? [dict get $supply_shapes [$layer getName]] : {}}] {
    lassign $shape x1 y1 x2 y2
    switch $edge {
      north { set close [expr {$y2 > $die_height - $reach}] }
      south { set close [expr {$y1 < $reach}] }
      west { set close [expr {$x1 < $reach}] }
      east { set close [expr {$x2 > $die_width - $reach}] }
    }
    if {$close} {
      lappend near [expr {$edge in {north south} ? [list $x1 $x2] : [list $y1 $y2]}]
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $corner || $track > $length - $corner} continue
    set open 1
    foreach span $near {
      if {[lindex $span 0] < $track + $clearance && [lindex $span 1] > $track - $clearance} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  puts "pins: $edge edge, [llength $free] of [llength $tracks] [$layer getName] tracks free"
  return $free
}

# Find the first free track at or above a position
proc first_free {free position} {
  set index [lsearch -bisect -integer $free $position]
  if {$index < 0 || [lindex $free $index] < $position} {
    incr index
  }
  return $index
}

# Find the free track nearest a position
proc nearest_free {free position} {
  set index [first_free $free $position]
  if {$index > 0 && $position - [lindex $free $index-1] < [lindex $free $index] - $position} {
    incr index -1
  }
  lindex $free $index
}

# Pack pins upward from a position, a gap apart
proc pack_up {free start count gap} {
  set positions {}
  set position $start
  for {set pin 0} {$pin < $count} {incr pin} {
    set index [first_free $free $position]
    if {$index >= [llength $free]} {
      return {}
    }
    lappend positions [lindex $free $index]
    set position [expr {[lindex $free $index] + $gap}]
  }
  return $positions
}

# Pack pins downward to a position, a gap apart
proc pack_down {free end count gap} {
  set positions {}
  set position $end
  for {set pin 0} {$pin < $count} {incr pin} {
    set index [lsearch -bisect -integer $free $position]
    if {$index < 0} {
      return {}
    }
    set positions [linsert $positions 0 [lindex $free $index]]
    set position [expr {[lindex $free $index] - $gap}]
  }
  return $positions
}

# Pack pins around a centre
# The first try starts half the block's width below the centre, and the second corrects it by the offset of the result.
proc pack_centred {free centre count gap floor} {
  set start [expr {max($floor, $centre - ($count - 1) * $gap / 2)}]
  set positions [pack_up $free $start $count $gap]
  if {![llength $positions]} {
    return {}
  }
  set mean [expr {([lindex $positions 0] + [lindex $positions end]) / 2}]
  set start [expr {max($floor, $start + $centre - $mean)}]
  return [pack_up $free $start $count $gap]
}

# Sort a group of ports by name and bit
# Patterns are taken in the given order, and the bits of each bus ascend.
proc ports_of {patterns} {
  global block
  set ports {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend found [list 0 $name]
      } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend found [list $bit $name]
      }
    }
    if {![llength $found]} {
      fail "no port matches $pattern"
    }
    lappend ports {*}[lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
  }
  return $ports
}

# Find the slice that a port meets
proc slice_of {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "trr_slice"} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# Find the x of the slice pin that a port meets
proc slice_position {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "trr_slice"} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  fail "$port meets no slice"
}

# Find the x of a slice's pin of the same name
# Raster port N of the top is port N of slice N, although some bits reach it through logic or ties.
proc raster_position {inst port} {
  set pin [regsub {^(desc|prm)\d+_} $port {\1_}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin for $port"
  }
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Average a list of positions
proc mean {positions} {
  expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}
}

# Lay out the blocks of one edge
# Each block is a list of ports, an anchor and a position: centre, end (last pin at or below), start (first pin at or
# above) or exact (one pin on the nearest free track). Blocks go in the given order, and none may reach into the one before.
proc lay_out {edge free blocks} {
  global tech pin_layers dbu
  set layer [$tech findLayer [dict get $pin_layers $edge]]
  set gap [expr {2 * [$layer getPitch]}]
  set floor 0
  set placed {}
  foreach item $blocks {
    lassign $item name ports anchor position
    set count [llength $ports]
    switch $anchor {
      centre { set positions [pack_centred $free $position $count $gap $floor] }
      start { set positions [pack_up $free [expr {max($floor, $position)}] $count $gap] }
      end { set positions [pack_down $free $position $count $gap] }
      exact { set positions [list [nearest_free $free $position]] }
    }
    if {[llength $positions] != $count} {
      fail "$edge edge, block $name: no room for $count pins"
    }
    if {[lindex $positions 0] < $floor} {
      fail "$edge edge, block $name reaches into the block before it"
    }
    foreach port $ports position $positions {
      lappend placed [list $port $position]
    }
    set floor [expr {[lindex $positions end] + $gap}]
    puts [format "pins: %s edge, %-12s %4d pins from %.3f to %.3f um" $edge $name $count \
      [expr {[lindex $positions 0] / double($dbu)}] [expr {[lindex $positions end] / double($dbu)}]]
  }
  return $placed
}

# Check that a block stays within a span
proc within {placed ports low high text} {
  global dbu
  foreach pair $placed {
    lassign $pair port position
    if {$port in $ports && ($position < $low * $dbu || $position > $high * $dbu)} {
      fail "$port at [expr {$position / double($dbu)}] um lies outside $text ($low to $high um)"
    }
  }
}

# Lay out the north edge
# The clock takes the track nearest the cache macros' centre line, with scan enable and reset beside it. Tile jobs and
# the AXI read address channel end at the west macro's edge and the read data channel starts at the east one. The APB
# port stands west of the centre. The scan pins of each slice stand over that slice's own scan pins, and the top's
# chains 32 to 39 follow slice 3's, so that each scan bus ascends west to east.
set north_gap [expr {2 * [[$tech findLayer [dict get $pin_layers north]] getPitch]}]
set north_free [free_tracks north]
set clock_track [nearest_free $north_free $centre]
set north_blocks {}
lappend north_blocks [list clk [list clk] exact $clock_track]
lappend north_blocks [list control [ports_of {scan_en rst_n}] end [expr {$clock_track - $north_gap}]]
set request [ports_of {job_valid job_ready job_data m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_arlen m_axi_arsize m_axi_arburst}]
lappend north_blocks [list request $request end $macro_west]
set response [ports_of {m_axi_rvalid m_axi_rready m_axi_rdata m_axi_rid m_axi_rresp m_axi_rlast}]
lappend north_blocks [list response $response start $macro_east]
set apb [ports_of {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}]
set apb_centre [expr {$centre + int($apb_offset * $dbu)}]
lappend north_blocks [list apb $apb centre $apb_centre]
foreach bus {scan_in scan_out} {
  set runs [dict create]
  set slice ""
  foreach port [ports_of $bus] {
    set owner [slice_of $port]
    if {$owner ne ""} {
      set slice $owner
      dict lappend slice_pins($bus) $slice [slice_position $port]
    } elseif {$slice eq ""} {
      fail "$port meets no slice and follows none"
    }
    dict lappend runs $slice $port
  }
  dict for {slice ports} $runs {
    lappend north_blocks [list "$bus $slice" $ports centre [mean [dict get $slice_pins($bus) $slice]]]
  }
}

# Order the north blocks west to east
# A block anchored at its end is ordered by its estimated start, so that the blocks before it are packed first.
set ordered {}
foreach item $north_blocks {
  lassign $item name ports anchor position
  set width [expr {[llength $ports] * $north_gap}]
  set key [expr {$anchor eq "end" ? $position - $width : ($anchor eq "centre" ? $position - $width / 2 : $position)}]
  lappend ordered [list $key $item]
}
set north [lay_out north $north_free [lmap pair [lsort -integer -index 0 $ordered] {lindex $pair 1}]]
within $north $apb [expr {($apb_centre / double($dbu)) - $apb_span / 2}] [expr {($apb_centre / double($dbu)) + $apb_span / 2}] "the APB span"
within $north [concat $request $response] [expr {$centre / double($dbu) - $axi_span / 2}] [expr {$centre / double($dbu) + $axi_span / 2}] "the AXI span"

# Lay out the south edge
# Each slice's raster ports stand under it, bus by bus in the order of the slice's own pins, centred on those pins.
set south_blocks {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] {
  regexp {(\d+)$} [$inst getName] -> index
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp "^((desc|prm)${index}_\[a-z_\]+)" [$bterm getName] -> bus]} {
      dict lappend buses $bus [raster_position $inst [$bterm getName]]
    }
  }
  set order [lsort -integer -index 1 [lmap {bus positions} $buses {list $bus [mean $positions]}]]
  set ports [ports_of [lmap pair $order {lindex $pair 0}]]
  lappend south_blocks [list "slice $index" $ports centre [mean [lmap port $ports {raster_position $inst $port}]]]
}
set south [lay_out south [free_tracks south] $south_blocks]
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  within $south [lmap pair $south {expr {[regexp "^(desc|prm)${index}_" [lindex $pair 0]] ? [lindex $pair 0] : [continue]}}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] "[$inst getName]"
}

# Lay out the west and east edges
# The pass-through bus is centred on the spine, and bit n of pt_out stands at the height of bit n of pt_in.
set spine_centre [expr {($spine_y + $die_height) / 2}]
set west_free [free_tracks west]
set east_free [free_tracks east]
set shared [lmap track $west_free {expr {$track in $east_free ? $track : [continue]}}]
set gap [expr {2 * [[$tech findLayer [dict get $pin_layers west]] getPitch]}]
set inputs [ports_of pt_in]
set outputs [ports_of pt_out]
set heights [pack_centred $shared $spine_centre [llength $inputs] $gap [expr {$spine_y + $dbu}]]
if {[llength $outputs] != [llength $inputs] || [llength $heights] != [llength $inputs]} {
  fail "the pass-through bus does not fit the spine"
}
set west [lmap port $inputs height $heights {list $port $height}]
set east [lmap port $outputs height $heights {list $port $height}]
within $west $inputs [expr {($spine_y + $dbu) / double($dbu)}] [expr {($die_height - $dbu) / double($dbu)}] "the spine"
puts [format "pins: west and east edges, %d pins each from %.3f to %.3f um" [llength $heights] \
  [expr {[lindex $heights 0] / double($dbu)}] [expr {[lindex $heights end] / double($dbu)}]]

# Check that every signal port has exactly one place
set placed [dict create]
foreach {edge pairs} [list north $north south $south west $west east $east] {
  foreach pair $pairs {
    lassign $pair port position
    if {[dict exists $placed $port]} {
      fail "$port is placed twice"
    }
    dict set placed $port [list $edge $position]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    fail "[$bterm getName] has no place in the table"
  }
}

# Size the pins of each edge
# A pin is as wide as its layer's least width and deep enough for the layer's least area, in an even number of database
# units so that it stays centred on its track.
set sizes [dict create]
dict for {edge layer_name} $pin_layers {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set depth [expr {max($width, 2 * int(ceil([$layer getArea] * $dbu * $dbu / $width / 2.0)))}]
  dict set sizes $edge [list [expr {$width / double($dbu)}] [expr {$depth / double($dbu)}]]
}

# Write the table
set file [open $table w]
puts $file "# Generated by constraints/write_trr_pins.tcl from $floorplan, [string trim $::env(BLOCK_LEFS)] and $settings. Do not edit."
puts $file "# order counts from the west end of the north and south edges and from the south end of the west and east edges."
puts $file "# position_um is the centre line of the pin, x on the north and south edges and y on the west and east edges."
puts $file "# width_um runs along the edge and depth_um into the die."
puts $file "pin,edge,layer,order,position_um,width_um,depth_um"
foreach {edge pairs} [list north $north south $south west $west east $east] {
  set order 0
  lassign [dict get $sizes $edge] width depth
  foreach pair [lsort -integer -index 1 $pairs] {
    lassign $pair port position
    puts $file [format "%s,%s,%s,%d,%.3f,%.3f,%.3f" $port $edge [dict get $pin_layers $edge] [incr order] \
      [expr {$position / double($dbu)}] $width $depth]
  }
}
close $file
puts "pins: wrote [dict size $placed] pins to $table"
