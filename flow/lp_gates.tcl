# Macro clock gates

# Find the clock gates that drive SRAM clock pins
# Returns pairs of gate and macro.
proc macro_gates {master pin_name} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst] $inst
      }
    }
  }
  return $gates
}

# Place each macro gate on the row of its macro's clock pin, just outside the macro's halo
# The gate stays put through placement, and the clock stage frees it again when it sizes the gate.
proc place_macro_gates {master pin_name halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach {gate macro} [macro_gates $master $pin_name] {
    set pin_box [[$macro findITerm $pin_name] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$macro getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y >= [$row_box yMin] && $y < [$row_box yMax]} break
    }
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set gap [expr {int(round($halo * $dbu))}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set left [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
      set left [expr {$origin + ($left - $origin) / $site * $site}]
    } else {
      set left [expr {[$box xMax] + $gap}]
      set left [expr {$origin + ($left - $origin + $site - 1) / $site * $site}]
    }
    # Step away from the macro past the row's end caps and taps, keeping a site free on each side
    set width [[$gate getMaster] getWidth]
    set step [expr {$left < [$box xMin] ? -$site : $site}]
    set taken {}
    foreach inst [$block getInsts] {
      if {$inst eq $gate || [[$inst getMaster] isBlock]} continue
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin] && [$inst isPlaced]} {
        lappend taken [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    while {1} {
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $left + $width + $site && [lindex $span 1] > $left - $site} {
          set free 0
          break
        }
      }
      if {$free} break
      incr left $step
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $left [$row_box yMin]
    $gate setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) beside %s" [$gate getName] [expr {double($left) / $dbu}] \
      [expr {double([$row_box yMin]) / $dbu}] [$macro getName]]
    incr count
  }
  if {$count == 0} {
    puts stderr "floorplan: no clock gate drives a $master clock pin"
    exit 1
  }
}
