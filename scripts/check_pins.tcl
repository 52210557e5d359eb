# Top pin check

set kit $::env(KIT)
set table $::env(PIN_TABLE)
set failures 0
set checks 0

# Report one check
proc check {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Report the first few faults of a check
proc show {faults} {
  foreach fault [lrange $faults 0 4] {
    puts "check: $fault"
  }
}

# Read the layout, the settings and the table
puts "check: layout $::env(CHECK_DEF)"
puts "check: table $table"
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/trr/settings.tcl
source flow/trr/pins.tcl
set rows [read_pin_table $table]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Match the table with the layout's signal pins
set listed [dict create]
foreach row $rows {
  dict set listed [dict get $row pin] $row
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set unlisted [lmap port $ports {expr {[dict exists $listed $port] ? [continue] : $port}}]
set absent [lmap port [dict keys $listed] {expr {$port in $ports ? [continue] : $port}}]
show [lmap port $unlisted {string cat $port " is not in the table"}]
show [lmap port $absent {string cat $port " is in the table but not in the layout"}]
check [expr {[llength $rows] == [dict size $listed] && ![llength $unlisted] && ![llength $absent]}] \
  "the table lists [llength $rows] pins for the layout's [llength $ports] signal pins, [llength $unlisted] left out, [llength $absent] unknown"

# Find a pin's shape in the layout
# Returns the layer and box of its only shape, or nothing.
proc pin_shape {port} {
  set shapes {}
  foreach bpin [[[ord::get_db_block] findBTerm $port] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  expr {[llength $shapes] == 1 ? [lindex $shapes 0] : {}}
}

# Check each edge
foreach edge {north south west east} {
  set layer [$tech findLayer [dict get $pin_layers $edge]]
  set gap [expr {2 * [$layer getPitch]}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set edge_rows [lsort -integer -index 1 [lmap row $rows {
    expr {[dict get $row edge] eq $edge ? [lmap column {pin order position_um layer width_um depth_um} {dict get $row $column}] : [continue]}}]]

  # Compare each pin with its row
  set misplaced {}
  set small {}
  set found {}
  foreach item $edge_rows {
    lassign $item port order position layer_name width depth
    set size [list [expr {round($width * $dbu)}] [expr {round($depth * $dbu)}]]
    if {[lindex $size 0] < [$layer getWidth] || $width * $depth < [$layer getArea] - 1e-9} {
      lappend small "$port is $width x $depth um in the table, under the least width or area of [$layer getName]"
    }
    set shape [pin_shape $port]
    if {![llength $shape]} {
      lappend misplaced "$port has no single shape in the layout"
      continue
    }
    lassign $shape shape_layer x1 y1 x2 y2
    switch $edge {
      north { set touches [expr {$y2 == [$die yMax]}]; set centre [expr {($x1 + $x2) / 2}]; set extent [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] }
      south { set touches [expr {$y1 == [$die yMin]}]; set centre [expr {($x1 + $x2) / 2}]; set extent [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] }
      west { set touches [expr {$x1 == [$die xMin]}]; set centre [expr {($y1 + $y2) / 2}]; set extent [list [expr {$y2 - $y1}] [expr {$x2 - $x1}]] }
      east { set touches [expr {$x2 == [$die xMax]}]; set centre [expr {($y1 + $y2) / 2}]; set extent [list [expr {$y2 - $y1}] [expr {$x2 - $x1}]] }
    }
    lappend found [list $port $centre]
    if {$layer_name ne [$layer getName] || $shape_layer ne $layer_name || !$touches || $centre != round($position * $dbu) || $extent ne $size} {
      lappend misplaced [format "%s is on %s at %.3f um, %s the %s edge, %.3f x %.3f um; the table has %s at %s um" $port $shape_layer \
        [expr {$centre / double($dbu)}] [expr {$touches ? "on" : "off"}] $edge [expr {[lindex $extent 0] / double($dbu)}] \
        [expr {[lindex $extent 1] / double($dbu)}] $layer_name $position]
    }
  }
  show $misplaced
  check [expr {[llength $edge_rows] > 0 && ![llength $misplaced]}] \
    "$edge edge: [expr {[llength $edge_rows] - [llength $misplaced]}] of [llength $edge_rows] pins on [$layer getName] where the table puts them, at its size"
  show $small
  check [expr {![llength $small]}] "$edge edge: every pin meets the least width and area of [$layer getName]"

  # Compare the order along the edge
  set layout_order [lmap pair [lsort -integer -index 1 $found] {lindex $pair 0}]
  set table_order [lmap item $edge_rows {lindex $item 0}]
  set numbers [lmap item $edge_rows {lindex $item 1}]
  set first [lsearch -exact [lmap a $layout_order b $table_order {expr {$a eq $b}}] 0]
  if {$first >= 0} {
    show [list "place [expr {$first + 1}] holds [lindex $layout_order $first] in the layout and [lindex $table_order $first] in the table"]
  }
  set expected {}
  for {set number 1} {$number <= [llength $numbers]} {incr number} {
    lappend expected $number
  }
  check [expr {$first < 0 && $numbers eq $expected && [llength $layout_order] == [llength $table_order]}] \
    "$edge edge: the order of [llength $layout_order] pins matches the table, numbered 1 to [llength $numbers]"

  # Check tracks and spacing
  set off_track {}
  set crowded {}
  set previous ""
  foreach pair [lsort -integer -index 1 $found] {
    lassign $pair port centre
    if {[lsearch -sorted -integer $tracks $centre] < 0} {
      lappend off_track "$port is off the [$layer getName] tracks"
    }
    if {$previous ne "" && $centre - [lindex $previous 1] < $gap} {
      lappend crowded "$port is [expr {($centre - [lindex $previous 1]) / double($dbu)}] um from [lindex $previous 0]"
    }
    set previous $pair
  }
  show $off_track
  show $crowded
  check [expr {![llength $off_track] && ![llength $crowded]}] \
    "$edge edge: every pin on an [$layer getName] track and at least [expr {$gap / double($dbu)}] um from the next"

  # Check that bus bits ascend
  set buses [dict create]
  foreach pair [lsort -integer -index 1 $found] {
    if {[regexp {^(.*)\[(\d+)\]$} [lindex $pair 0] -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  set unordered [dict keys [dict filter $buses script {bus bits} {expr {$bits ne [lsort -integer $bits]}}]]
  show [lmap bus $unordered {string cat "the bits of " $bus " do not ascend"}]
  check [expr {![llength $unordered]}] "$edge edge: bus bits ascend along the edge ([dict size $buses] buses)"

  # Check the supply shapes at the edge
  # A same-layer supply shape within a micron of the edge and within spacing of a pin blocks the pin's wire.
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[$layer getName] ni $layers} continue
        switch $edge {
          north { set close [expr {[$box yMax] > [$die yMax] - $dbu}]; set span [list [$box xMin] [$box xMax]] }
          south { set close [expr {[$box yMin] < [$die yMin] + $dbu}]; set span [list [$box xMin] [$box xMax]] }
          west { set close [expr {[$box xMin] < [$die xMin] + $dbu}]; set span [list [$box yMin] [$box yMax]] }
          east { set close [expr {[$box xMax] > [$die xMax] - $dbu}]; set span [list [$box yMin] [$box yMax]] }
        }
        if {!$close} continue
        foreach pair $found {
          lassign $pair port centre
          if {[lindex $span 0] < $centre + $clearance && [lindex $span 1] > $centre - $clearance} {
            lappend blocked "$port lies within [expr {[$layer getSpacing] / double($dbu)}] um of [$net getName] on [$layer getName]"
          }
        }
      }
    }
  }
  show $blocked
  check [expr {![llength $blocked]}] "$edge edge: no pin beside a supply shape at the edge"
}

puts "check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
