# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set kit $::env(KIT)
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

# Set the targets of each level
set targets [dict create \
  trr_slice {utilization 0.52 tolerance 0.02 bank_orientation {0 MY 1 R0} pin_layer M5 supply_pin_layer M5 signal_layers M1-M5 scan_chains 8 scan_first_chain 0} \
  trr {aspect_ratio 2.0 slice_channel 12.0 cache_orientation {lo R0 hi MY} supply_pin_layer M9 signal_layers M1-M7 scan_chains 8 scan_first_chain 32 pclk_chain 39}]
set target [dict get $targets $level]

# Compare the flow settings
puts "check: settings $::env(CHECK_SETTINGS)"
source $::env(CHECK_SETTINGS)
dict for {name value} $target {
  if {$name eq "tolerance"} continue
  set found [expr {[info exists $name] ? [set $name] : "unset"}]
  check [expr {$found eq $value}] "setting $name is {$found}, wanted {$value}"
}

# Read the layout
puts "check: layout $::env(CHECK_DEF)"
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the macro halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {int($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "check: [$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "no cell within the $macro_halo um keep-out of [llength $macros] macros"

# Find the edge that a macro's pins face
proc pin_edge {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] < $middle} { incr west } else { incr east }
  }
  expr {$west > $east ? "west" : "east"}
}

# Count a region's members and those outside it
proc check_region {name pattern wanted} {
  set group [[ord::get_db_block] findGroup $name]
  set members 0
  set outside 0
  if {$group ne "NULL"} {
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
      if {[string match $pattern [$inst getName]]} {
        incr members
      }
      lassign [$inst getLocation] x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  check [expr {$members >= $wanted && $outside == 0}] "region $name holds $members cells of $pattern, $outside cells outside it"
}

# Check each level
if {$level eq "trr_slice"} {

  # Measure utilization over the core
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set share [expr {$used / (double([$core dx]) * [$core dy])}]
  check [expr {abs($share - 0.52) <= 0.02}] [format "utilization %.1f%% is 52%% within 2 points (cells, taps and macros over the core)" [expr {100 * $share}]]

  # Check the parameter banks
  foreach inst $macros {
    regexp {bank([01])} [$inst getName] -> bank
    set facing [pin_edge $inst]
    set wanted [expr {$bank == 0 ? "east" : "west"}]
    set side [expr {[[$inst getBBox] xMin] == [$core xMin] ? "west" : ([[$inst getBBox] xMax] == [$core xMax] ? "east" : "inside")}]
    check [expr {$facing eq $wanted && $side eq ($bank == 0 ? "west" : "east")}] \
      "[$inst getName] ([$inst getOrient]) stands on the $side edge with pins facing $facing"
    check [expr {[[$inst getBBox] yMax] <= 88 * $dbu}] "[$inst getName] lies in the southern 88 um"
  }

  # Find the hold buffer strips
  set strips 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr strips
    }
  }
  check [expr {$strips == 2}] "$strips soft strips for hold buffers in front of the bank pins"

  # Check the parameter buffer region
  check_region param_buffer u_param_buffer.* 1

  # Check pin edges and layer
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base [regsub {\[.*} $name {}]
    set side north
    foreach pattern $south_pins {
      if {[string match $pattern $base]} {
        set side south
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
        if {$edge ne $side || [[$box getTechLayer] getName] ne $pin_layer} {
          incr wrong
          if {$wrong <= 5} {
            puts "check: $name is on the $edge edge, [[$box getTechLayer] getName], not $side $pin_layer"
          }
        }
      }
    }
  }
  check [expr {$wrong == 0}] "top interface pins on the north edge and raster pins on the south edge, all on $pin_layer"

} else {

  # Check the die and slices
  check [expr {abs(double([$die dx]) / [$die dy] - $aspect_ratio) < 0.01}] [format "die %.3f x %.3f um is 2:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set slices [lsort -integer -index 0 [lmap inst $macros {expr {[[$inst getMaster] getName] eq "trr_slice" ? [list [[$inst getBBox] xMin] $inst] : [continue]}}]]
  set order [lmap pair $slices {[lindex $pair 1] getName}]
  check [expr {$order eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "slices stand west to east: $order"
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set west [[lindex $slices $index-1 1] getBBox]
    set east [[lindex $slices $index 1] getBBox]
    set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    check [expr {$gap <= $slice_channel}] [format "channel %d is %.3f um, at most %.0f" $index $gap $slice_channel]
  }

  # Check the cache macros
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set wanted [expr {[string match *lo* [$inst getName]] ? "west" : "east"}]
    set facing [pin_edge $inst]
    check [expr {$facing eq $wanted}] "[$inst getName] ([$inst getOrient]) pins face $facing"
  }

  # Check the pass-through regions
  foreach stage {1 2} {
    check_region passthru_stage$stage "u_passthru.stage${stage}_q*" 320
  }
}

# Check the supply pins
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr {$supply_pin_layer in $layers}] "$supply has supply pins on $supply_pin_layer"
}

# Check the routing layers
# No signal pin may stand above the top signal layer.
set highest [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
check [expr {$above == 0}] "signal pins within $signal_layers"

# Follow a net through buffers to its scan inputs and ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Walk the scan chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ending ""
  set seen [dict create]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    set next "NULL"
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        set ending [$load getName]
      } else {
        set flop [$load getInst]
        if {[dict exists $seen [$flop getName]]} continue
        dict set seen [$flop getName] 1
        set last [$flop getName]
        incr length
        set next [[$flop findITerm QN] getNet]
        break
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  incr stitched $length
  check [expr {$length > 0 && $ending eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to [expr {$ending eq "" ? "nothing" : $ending}]"
  check [expr {![string match $sync_first_stage $last]}] "chain $chain does not end on a synchronizer's first stage ($last)"
}
check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops lie on the chains"

puts "check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
