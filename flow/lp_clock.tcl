# Macro clock gates on the tree

# The revision clocks each SRAM through a gate in its wrapper. The released clock stage takes the SRAM clock pins off
# the tree and hangs them on the nearest register leaf, which behind a gate has no registers below it, and buffers
# every gate output with few loads. These procedures take their places in the clock stage: the gates come off the tree
# instead of the SRAM pins, go back on it a level above the nearest leaf, and get no buffer of their own.

source $::env(FLOW)/lp_gates.tcl

# Take the macro gates off the clock net and size them
# Returns pairs of gate clock pin and net, as the released step returns SRAM pins. The floorplan placed each gate at its
# macro's clock pin, and the stage's legalization makes room for the larger gate.
proc detach_sram_clocks {master pin_name} {
  set detached {}
  foreach {gate macro} [macro_gates $master $pin_name] {
    $gate setPlacementStatus PLACED
    $gate swapMaster [[ord::get_db] findMaster $::macro_gate_cell]
    set pin [$gate findITerm CLK]
    lappend detached $pin [$pin getNet]
    $pin disconnect
  }
  if {![llength $detached]} {
    puts stderr "clock: no clock gate drives a $master clock pin"
    exit 1
  }
  puts "clock: detached [expr {[llength $detached] / 2}] macro clock gates"
  return $detached
}

# Hang each gate a few levels above the register leaf nearest its macro
proc attach_sram_clocks {detached} {
  global macro_gate_level
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {pin net} $detached {
    lassign [box_centre [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_clock_nets $net] {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [box_centre [[$iterm getInst] getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts stderr "clock: no register tree below [$net getName] for [[$pin getInst] getName]"
      exit 1
    }

    # Climb from the leaf through its drivers
    set level 0
    while {$level < $macro_gate_level} {
      set driver [$best getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set best [[[$driver getInst] findITerm A] getNet]
      incr level
    }
    $pin connect $best
    puts [format "clock: %s on %s, %d levels above a leaf whose driver is %.1f um away" [[$pin getInst] getName] \
      [$best getName] $level [expr {double($best_distance) / $dbu}]]
  }
}

# Buffer bare gate outputs, macro gates aside
# A macro gate drives its macro's clock pin alone, beside it, and a buffer there would only delay the macro's clock.
proc buffer_bare_gates {buffer most} {
  set macro_gate_names {}
  foreach {gate macro} [macro_gates fakeram_256x64 clk] {
    lappend macro_gate_names [$gate getName]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set buffered 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered || $loads == 0 || $loads > $most} continue
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name gate_buffer -net_name gate_clock
    incr count
  }
  puts "clock: buffered $count bare gate outputs, [llength $macro_gate_names] macro gates left bare"
}
