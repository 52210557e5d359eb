# Vt mix and pass-through stages

set kit $::env(KIT)
set netlist $::env(TARGET_NETLIST)
set slice_netlist [expr {[info exists ::env(TARGET_SLICE_NETLIST)] ? $::env(TARGET_SLICE_NETLIST) : ""}]
set slvt_limit 0.25
set failures 0

# Stop on a fault that leaves nothing to check
proc give_up {text} {
  puts "targets: FAIL  $text"
  exit 1
}

# Report one check
proc check {ok text} {
  global failures
  if {$ok} {
    puts "targets: pass  $text"
  } else {
    puts "targets: FAIL  $text"
    incr failures
  }
}

# Read the netlists
# The slice netlist is linked into the top, which flattens it under u_sliceN.
foreach input [list $netlist {*}$slice_netlist $kit/lef/asap7_tech_1x_201209.lef] {
  if {![file exists $input]} {
    give_up "missing $input"
  }
}
puts "targets: top $netlist"
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
if {$slice_netlist ne ""} {
  puts "targets: slices $slice_netlist"
  read_verilog $slice_netlist
}
read_verilog $netlist
link_design trr
set block [ord::get_db_block]

# Count SLVT cells by level
# Taps, fill and decap are left out, and so are macros, which have no Vt flavour.
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* $name] || [$master isBlock]} continue
  set level top
  regexp {^(u_slice\d+)/} [$inst getName] -> level
  dict incr counts "$level all"
  dict incr counts "block all"
  if {[string match *_SL $name]} {
    dict incr counts "$level slvt"
    dict incr counts "block slvt"
  }
}
set levels [lsort [lsearch -all -inline -not -exact [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] block]]
if {$slice_netlist ne "" && [llength $levels] != 5} {
  give_up "found the levels {$levels}, wanted the top and four slices"
}
foreach level [list {*}$levels block] {
  set all [dict get $counts "$level all"]
  set slvt [expr {[dict exists $counts "$level slvt"] ? [dict get $counts "$level slvt"] : 0}]
  set share [expr {double($slvt) / $all}]
  check [expr {$share <= $slvt_limit}] [format "%s: %d of %d cells SLVT (%.1f%%, limit %.0f%%)" $level $slvt $all [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
if {$slice_netlist eq ""} {
  puts "targets: note: no slice netlist given, so the block's share counts the top alone"
}

# Follow a net through buffers and inverters
# Scan inputs and scan outputs are left out, since the chains run through every flop.
proc reached {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(S?DFF|SDF)} $master]} {
        if {$pin eq "D"} {
          lappend found [list flop $inst]
        } elseif {$pin ni {SI SE}} {
          lappend found [list logic "[$inst getName]/$pin"]
        }
      } else {
        lappend found [list logic "[$inst getName]/$pin"]
      }
    }
  }
  return $found
}

# Find the output net of a flop
proc flop_output {flop} {
  foreach pin {QN Q} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Describe a list of hops
proc names {hops} {
  join [lmap hop $hops {
    expr {[lindex $hop 0] eq "flop" ? "flop [[lindex $hop 1] getName]" : [join $hop " "]}
  }] ", "
}

# Trace every pass-through bit
set width 0
while {[$block findBTerm "pt_in\[$width\]"] ne "NULL"} {
  incr width
}
if {$width == 0 || [$block findBTerm "pt_out\[[expr {$width - 1}]\]"] eq "NULL" || [$block findBTerm "pt_out\[$width\]"] ne "NULL"} {
  give_up "pt_in and pt_out differ in width or are missing"
}
set good 0
set shown 0
for {set bit 0} {$bit < $width} {incr bit} {
  set fault ""
  set net [[$block findBTerm "pt_in\[$bit\]"] getNet]
  set stages {}
  for {set stage 1} {$stage <= 3 && $fault eq ""} {incr stage} {
    set hops [reached $net]
    set flops [lsearch -all -inline -index 0 $hops flop]
    set ports [lsearch -all -inline -index 0 $hops port]
    set logic [lsearch -all -inline -index 0 $hops logic]
    if {[llength $logic]} {
      set fault "reaches logic after [expr {$stage - 1}] stages: [names $logic]"
    } elseif {$stage <= 2 && [llength $ports]} {
      set fault "reaches [names $ports] after [expr {$stage - 1}] stages"
    } elseif {$stage <= 2 && [llength $flops] != 1} {
      set fault "stage $stage has [llength $flops] flops: [names $flops]"
    } elseif {$stage == 3 && ([llength $flops] || $ports ne [list [list port "pt_out\[$bit\]"]])} {
      set fault "after two stages reaches [names $hops]"
    } elseif {$stage <= 2} {
      set flop [lindex $flops 0 1]
      lappend stages [$flop getName]
      set net [flop_output $flop]
    }
  }
  if {$fault eq ""} {
    incr good
  } elseif {$shown < 10} {
    puts "targets: pt_in\[$bit\] $fault"
    incr shown
  }
}
check [expr {$good == $width}] "$good of $width pass-through bits cross exactly two flops from pt_in to pt_out"

# Verdict
if {$failures} {
  puts "targets: FAIL  $failures checks failed"
  exit 1
}
puts "targets: PASS"
exit 0
