# Four-state reset simulation

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set top $::env(FOUR_STATE_TOP)
set work $::env(FOUR_STATE_WORK)
set kit $::env(KIT)
set simulate $::env(SIMULATE)
set seeds [expr {[info exists ::env(FOUR_STATE_SEEDS)] ? $::env(FOUR_STATE_SEEDS) : {1 2 3}}]
set harness $root/tests/four_state_tb.sv
set failures 0

# Stop on a fault that leaves nothing to simulate
proc give_up {text} {
  puts "four_state: FAIL  $text"
  exit 1
}

# Read a level's source list
proc design_files {level} {
  global root
  set path $root/designs/$level.json
  if {![file exists $path]} {
    give_up "missing $path"
  }
  set in [open $path]
  set design [json::json2dict [read $in]]
  close $in
  lmap source [dict get $design files] {
    if {![string match rtl/* $source]} continue
    file join $root $source
  }
}

# Choose the top's sources
# A netlist of the top keeps the slices as black boxes, so their RTL is linked in.
if {$top eq "rtl"} {
  set sources [design_files trr]
  puts "four_state: top from RTL"
} else {
  set sources [list {*}[design_files trr_slice] $top]
  puts "four_state: top from $top, slices from RTL"
}
foreach input [list {*}$sources $harness $root/model/fakeram_256x64.sv $kit/verilog/stdcell] {
  if {![file exists $input]} {
    give_up "missing $input"
  }
}
file mkdir $work

# Copy the cell models under the flavours' names
# The kit's models are RVT only, and the logic of every flavour is the same.
set cells $work/cells
file mkdir $cells
foreach flavour {L SL} {
  foreach source [glob $kit/verilog/stdcell/asap7sc7p5t_*.v $kit/verilog/stdcell/empty.v] {
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $cells/[file rootname [file tail $source]]_$flavour.v w]
    puts -nonewline $out [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
    close $out
  }
}

# Write the file list
set list [open $work/files.f w]
foreach source [list {*}[lsort [glob $cells/*.v]] $root/model/fakeram_256x64.sv {*}$sources $harness] {
  puts $list [file normalize $source]
}
close $list

# Run each seed
foreach seed $seeds {
  set log $work/seed$seed.log
  puts "four_state: seed $seed, log in $log"
  set status [catch {exec {*}$simulate $work/files.f four_state_tb $seed $log} message]
  set text ""
  if {[file exists $log]} {
    set in [open $log]
    set text [read $in]
    close $in
  }
  foreach line [split $text \n] {
    if {[string match "four_state:*" $line]} {
      puts "  $line"
    }
  }
  if {$status != 0} {
    puts "four_state: FAIL  seed $seed: simulation ended with an error: [string range $message 0 300]"
    incr failures
  } elseif {![regexp -line {^four_state: simulation done} $text]} {
    puts "four_state: FAIL  seed $seed: simulation did not finish"
    incr failures
  } elseif {![regexp -line {^four_state: \d+ samples, 0 unknown control values, 0 with job_ready before the enable} $text]} {
    puts "four_state: FAIL  seed $seed: no clean count of unknown values"
    incr failures
  }
}

# Verdict
if {$failures} {
  puts "four_state: FAIL  $failures of [llength $seeds] seeds"
  exit 1
}
puts "four_state: PASS  no control output unknown after reset in [llength $seeds] seeds"
exit 0
