# Scan shift simulation

set level $::env(SCAN_LEVEL)
set netlist $::env(SCAN_NETLIST)
set block_netlists [split [string trim [expr {[info exists ::env(SCAN_BLOCK_NETLISTS)] ? $::env(SCAN_BLOCK_NETLISTS) : ""}]]]
set work $::env(SCAN_WORK)
set kit $::env(KIT)
set simulate $::env(SIMULATE)
set harness [file join [file dirname [info script]] scan_shift_sim_tb.sv]
set failures 0

# Stop on a fault that leaves nothing to simulate
proc give_up {text} {
  puts "scan: FAIL  $text"
  exit 1
}

# Check the inputs
foreach input [list $netlist {*}$block_netlists $harness $kit/lef/asap7_tech_1x_201209.lef $kit/verilog/stdcell] {
  if {![file exists $input]} {
    give_up "missing $input"
  }
}
if {$level ni {trr_slice trr}} {
  give_up "unknown level $level"
}
if {$level eq "trr" && ![llength $block_netlists]} {
  give_up "the top needs the slice netlist to be linked in"
}
file mkdir $work
puts "scan: level $level, netlist $netlist"

# Read the netlists
# The slices are read from their netlists rather than their abstract, so that the link flattens them
# and every chain of the top can be traced from port to port.
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach block_netlist $block_netlists {
  puts "scan: linking in $block_netlist"
  read_verilog $block_netlist
}
read_verilog $netlist
link_design $level
set block [ord::get_db_block]

# Collect the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set wanted [dict get {trr_slice 8 trr 40} $level]
if {$chains != $wanted} {
  give_up "found $chains scan inputs, wanted $wanted"
}

# Find where a net leads through buffers and inverters
proc chain_hops {net parity} {
  set found {}
  set seen {}
  set queue [list [list $net $parity]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$parity ^ [string match *INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# Find the clock port that drives a pin
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return [[$inst getMaster] getName]
    }
    set iterm $next
  }
  return unresolved
}

# Trace every chain from scan_in to scan_out
set lengths {}
set inversions {}
set total 0
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set length 0
  set clocks {}
  set members {}
  while {1} {
    set hops [chain_hops $net $parity]
    if {[llength $hops] != 1} {
      set names [lmap hop $hops {[lindex $hop 1] getName}]
      give_up "chain $chain splits or ends after $length flops: net [expr {$net eq "NULL" ? "none" : [$net getName]}] leads to {$names}"
    }
    lassign [lindex $hops 0] kind object parity
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        give_up "chain $chain ends on [$object getName]"
      }
      break
    }
    if {[dict exists $members [$object getName]]} {
      give_up "chain $chain loops back to [$object getName]"
    }
    dict set members [$object getName] 1
    dict set chained [$object getName] 1
    incr length
    dict set clocks [clock_port [$object findITerm CLK]] 1
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      set parity [expr {$parity ^ 1}]
    }
    set net [$output getNet]
  }
  lappend lengths $length
  lappend inversions $parity
  incr total $length
  puts "scan: chain $chain holds $length flops on [join [dict keys $clocks] {, }], [expr {$parity ? "inverting" : "not inverting"}]"
}

# Tell a spare flop that is tied off
# Every input, the clock included, sits on a net that only a tie-low cell drives, and the output drives nothing.
proc tied_off {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match TIELO* [[[$other getInst] getMaster] getName]]} {
          return 0
        }
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Count scan flops outside every chain
# Tied-off spare flops stay off the chains until a metal change uses them.
set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]] && [tied_off $inst]} {
      incr spares
    }
  }
}
puts "scan: $total of $scan_flops scan flops lie on the $chains chains, $spares tied-off spare flops lie on none"
if {$total + $spares != $scan_flops} {
  puts "scan: FAIL  [expr {$scan_flops - $total - $spares}] scan flops are on no chain and are not tied off"
  incr failures
}

# Write the chain table
set table [open $work/scan_chains.svh w]
puts $table "localparam int CHAINS = $chains;"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
close $table

# Copy the cell models under the flavours' names
# The kit's models are RVT only, and the logic of every flavour is the same.
set cells $work/cells
file mkdir $cells
set sources [glob $kit/verilog/stdcell/asap7sc7p5t_*.v $kit/verilog/stdcell/empty.v]
foreach flavour {L SL} {
  foreach source $sources {
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $cells/[file rootname [file tail $source]]_$flavour.v w]
    puts -nonewline $out [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
    close $out
  }
}

# Write the file list
set root [file normalize [file join [file dirname [info script]] ..]]
set list [open $work/files.f w]
if {$level eq "trr"} {
  puts $list "+define+SCAN_TOP"
}
puts $list "+incdir+[file normalize $work]"
foreach model [lsort [glob $cells/*.v]] {
  puts $list [file normalize $model]
}
puts $list $root/model/fakeram_256x64.sv
foreach source [list {*}$block_netlists $netlist $harness] {
  puts $list [file normalize $source]
}
close $list

# Simulate
puts "scan: simulating, log in $work/simulation.log"
set status [catch {exec {*}$simulate $work/files.f scan_shift_tb 1 $work/simulation.log} message]
set log ""
if {[file exists $work/simulation.log]} {
  set in [open $work/simulation.log]
  set log [read $in]
  close $in
}
foreach line [split $log \n] {
  if {[string match "scan:*" $line]} {
    puts $line
  }
}

# Judge the simulation
set passed [regexp -all -line {^scan: chain \d+ passed} $log]
if {$status != 0} {
  puts "scan: FAIL  simulation ended with an error: [string range $message 0 300]"
  incr failures
}
if {![regexp -line {^scan: simulation done} $log]} {
  puts "scan: FAIL  simulation did not finish"
  incr failures
}
if {$passed != $chains} {
  puts "scan: FAIL  $passed of $chains chains shifted as expected"
  incr failures
}
if {$failures} {
  puts "scan: FAIL  $level, $failures faults"
  exit 1
}
puts "scan: PASS  $level, every one of $chains chains shifts"
exit 0
