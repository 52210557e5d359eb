# Scan flop swap and chain stitching

# Swap plain flops for scan flops
# ASAP7 scan flops have only QN, the same as the flops they replace, so the chains invert at every stage.
proc swap_scan_flops {scan_enable keep_out} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set left [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(S?L)$} $master -> edge drive flavour]} {
      if {[regexp {^(DFF|ASYNC)} $master]} {
        dict lappend left $master $name
      }
      continue
    }
    if {[string match $keep_out $name]} {
      dict lappend left $master $name
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "scan: swapped $swapped flops"
  dict for {master names} $left {
    puts "scan: left [llength $names] $master out of scan, such as [lindex $names 0]"
  }
  return $swapped
}

# Find or make the net on a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop's output
proc flop_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Order flops down one half of a column and up the other
# Both ends of each chain then lie near the north edge, where the scan ports are.
proc chain_order {flops} {
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend down [list $y $flop]
    } else {
      lappend up [list $y $flop]
    }
  }
  concat [lmap pair [lsort -integer -decreasing -index 0 $down] {lindex $pair 1}] \
         [lmap pair [lsort -integer -index 0 $up] {lindex $pair 1}]
}

# Stitch flops into chains by location
# Flops are split into columns of equal count, west to east, and column k takes the k-th scan_in pin from the west.
# A chain never ends on a synchronizer's first stage, because the scan output would then carry a metastable value.
proc stitch_scan_chains {flops chains first_stage} {
  set block [ord::get_db_block]
  set count [llength $chains]
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
  set ports [lsort -integer -index 0 [lmap chain $chains {
    list [lindex [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]] $chain
  }]]
  set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
  set lengths {}
  for {set column 0} {$column < $count} {incr column} {
    set chain [lindex $ports $column 1]
    set members [lmap pair [lrange $by_x [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]] {lindex $pair 1}]
    set order [chain_order $members]
    set last [lindex $order end]
    if {[llength $order] > 1 && [string match $first_stage [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [flop_output $flop]
    }

    # Move scan_out from its tie to the chain's last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set drivers {}
      set loads {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {![llength $loads] && ![llength [$old getBTerms]]} {
        foreach driver $drivers {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $net
    lappend lengths [llength $order]
    puts "scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  return $lengths
}

# Find the scan input that a net feeds, through buffers
proc scan_input_behind {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Find the part of a scan output's path that serves the port alone
# Walks back from the port through buffers whose outputs drive nothing else, and returns the pin or port at the far end.
# Only that part may move to another flop, because the nets before it can feed functional loads too.
proc port_path_start {port} {
  set load [[ord::get_db_block] findBTerm $port]
  set net [$load getNet]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  return $load
}

# Remove buffers that drive nothing
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Order each chain by clock leaf
# Flops on one leaf net see nearly the same clock edge, so a chain that visits a leaf's flops in a row needs hold buffers only
# where it steps from one leaf to the next. Each chain keeps its flops, and leaves follow their mean place in the old order.
proc order_chains_by_clock {chains first_stage} {
  set block [ord::get_db_block]
  set steps_before 0
  set steps_after 0
  foreach chain $chains {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $head
    while {[set si [scan_input_behind $net]] ne ""} {
      lappend flops [$si getInst]
      set net [[[$si getInst] findITerm QN] getNet]
    }
    set tail [port_path_start "scan_out\[$chain\]"]
    set reached 0
    set behind [list $net]
    while {[llength $behind] && !$reached} {
      set behind [lassign $behind next]
      if {$next eq [$tail getNet]} {
        set reached 1
        break
      }
      foreach iterm [$next getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend behind [[$inst findITerm Y] getNet]
        }
      }
    }
    if {![llength $flops] || !$reached} {
      puts stderr "scan: chain $chain cannot be traced from scan_in to scan_out"
      exit 1
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # Group the flops by leaf in their old order
    set leaves [dict create]
    set index 0
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      incr index
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
    }
    set order [concat {*}[lmap group [lsort -real -index 0 $ranked] {lindex $group 1}]]
    set last [lindex $order end]
    if {[llength $order] > 1 && [string match $first_stage [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    # Count the steps between leaves
    foreach list [list $flops $order] counter {steps_before steps_after} {
      set previous ""
      foreach flop $list {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # Stitch anew
    set net $head
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }
  }
  set removed [remove_idle_buffers]
  puts "scan: chains step between clock leaves $steps_after times, $steps_before before, $removed idle buffers removed"
}
