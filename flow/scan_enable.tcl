# Scan enable tree of a top laid out from RTL

# Strengthen and keep the scan enable tree through its inverters
# The released clock stage walks the tree through buffers alone. At release 1.6's top, placement's repair started
# the tree with an inverter pair, so that walk kept nothing and BUFx2 and INVx1 cells drove up to 45 scan enables
# each, over the slew limit in shift mode.
proc keep_scan_enable_tree {buffer inverter} {
  set db [ord::get_db]
  set kept 0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV)} $master]} continue

      # Leave a buffer that the released walk has already strengthened and kept
      if {![$inst isDoNotTouch]} {
        $inst swapMaster [$db findMaster [expr {[string match BUF* $master] ? $buffer : $inverter}]]
        $inst setDoNotTouch 1
        incr kept
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  puts "clock: $kept scan enable buffers and inverters strengthened and kept"
}

# Buffer the far loads of each scan enable net
# scan_en is held constant in both modes, so no repair sees the slew of its nets. At release 1.6's top a kept BUFx12f
# drove 45 scan enables spread over 110 x 170 um, two of them in the strip south of the slices, and broke the slew
# limit in shift mode. Loads farther than the reach from their driver get a kept buffer for each square of that size.
proc split_scan_enables {buffer reach {repeat 0.0}} {
  set block [ord::get_db_block]
  set span [expr {int($reach * [$block getDbUnitsPerMicron])}]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set groups [dict create]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if {$driver eq "NULL"} continue
      lassign [box_centre [$inst getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $span} continue
      dict lappend groups [list [expr {$x / $span}] [expr {$y / $span}]] $iterm
    }

    # Drive each far square from a buffer at its loads' centre
    dict for {square iterms} $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach iterm $iterms {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::db_to_sta_pin $iterm]
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($sum_x) / [llength $iterms] / $dbu}] [expr {double($sum_y) / [llength $iterms] / $dbu}]]
      insert_buffer -load_pins $pins -buffer_cell $buffer -location $location -buffer_name scan_enable_split -net_name scan_enable_split
      set added [[[lindex $iterms 0] getNet] getFirstOutput]
      puts [format "clock: %s drives %d scan enables of %s at (%.1f, %.1f)" [[$added getInst] getName] [llength $iterms] \
        [$net getName] {*}$location]
      incr count

      # Drive a buffer farther than the repeat distance from its driver through a repeater halfway
      lassign $location x y
      set distance [expr {(abs($x * $dbu - $driver_x) + abs($y * $dbu - $driver_y)) / double($dbu)}]
      if {$repeat > 0 && $distance > $repeat} {
        set middle [list [expr {($x + $driver_x / double($dbu)) / 2}] [expr {($y + $driver_y / double($dbu)) / 2}]]
        insert_buffer -load_pins [list [sta::db_to_sta_pin [[$added getInst] findITerm A]]] -buffer_cell $buffer -location $middle \
          -buffer_name scan_enable_split -net_name scan_enable_split
        set repeater [[[[$added getInst] findITerm A] getNet] getFirstOutput]
        [$repeater getInst] setDoNotTouch 1
        puts [format "clock: %s repeats %s's input at (%.1f, %.1f), %.1f um from the driver" [[$repeater getInst] getName] \
          [[$added getInst] getName] {*}$middle $distance]
        incr count
      }
      [$added getInst] setDoNotTouch 1
    }
  }
  puts "clock: $count scan enable buffers added for far loads"
}

# Keep the tree, buffer its far loads and legalize the placement again
proc finish_scan_enables {} {
  keep_scan_enable_tree $::scan_enable_buffer $::scan_enable_inverter
  set repeat [expr {[info exists ::scan_enable_repeat] ? $::scan_enable_repeat : 0.0}]
  split_scan_enables $::scan_enable_buffer $::scan_enable_reach $repeat
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
