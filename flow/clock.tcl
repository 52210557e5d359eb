# Clock tree steps shared by both levels

# Take the SRAM clock pins off their nets
# Returns pairs of pin and net, so that the pins can be hung on the register tree once it is built.
proc detach_sram_clocks {master pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pin [$inst findITerm $pin_name]
    lappend detached $pin [$pin getNet]
    $pin disconnect
  }
  puts "clock: detached [expr {[llength $detached] / 2}] SRAM clock pins"
  return $detached
}

# Find the nets below a clock net that drive registers
proc leaf_clock_nets {net} {
  set below {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below {*}[leaf_clock_nets [$output getNet]]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend below $net
  }
  return $below
}

# Centre of a pin or of an instance's box
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hang each SRAM clock pin on the nearest leaf of its old net's tree
# The driver of the leaf is taken as its place, since a leaf's registers can spread over its whole cluster.
proc attach_sram_clocks {detached} {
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
    $pin connect $best
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "clock: %s on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}

# Buffer gated clocks that the tree builder left bare
# A clock gate with only a few registers may get no tree, and a bare gate output fails the check for a built tree.
proc buffer_bare_gates {buffer most} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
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
  puts "clock: buffered $count bare gate outputs"
}

# Delay the clock pins of hardened blocks by a chain of buffers each
# The tree builder balances a block's pin by the insertion delay of its timing view but sets the top's gated registers
# later than that, so the blocks' registers run early against the top's own.
proc delay_block_clocks {delays buffer pin_name} {
  set block [ord::get_db_block]
  dict for {name count} $delays {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts stderr "clock: no block $name to delay"
      exit 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [lmap value [box_centre [[$inst findITerm $pin_name] getBBox]] {expr {double($value) / $dbu}}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins [list $name/$pin_name] -buffer_cell $buffer -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock
    }
    puts "clock: $count buffers ahead of $name/$pin_name"
  }
}
