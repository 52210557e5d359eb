# Flat timing of the hierarchy

set kit $::env(KIT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
# A grade names its own constraints of the mode
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
} else {
  set sdc [file join [file dirname [info script]] .. constraints trr_$mode.sdc]
}
set failures 0

# Stop on a fault that leaves nothing to time
proc give_up {text} {
  puts "flat: FAIL  $text"
  exit 1
}

# Report one check
proc check {ok text} {
  global failures
  if {$ok} {
    puts "flat: pass  $text"
  } else {
    puts "flat: FAIL  $text"
    incr failures
  }
}

# Check the inputs
if {$corner ni {SS FF}} {
  give_up "unknown corner $corner"
}
if {$mode ni {func shift}} {
  give_up "unknown mode $mode"
}
foreach input [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc $kit/lib/NLDM/fakeram_256x64.lib] {
  if {![file exists $input]} {
    give_up "missing $input"
  }
}
puts "flat: corner $corner, mode $mode"
puts "flat: top $top_netlist with $top_spef"
puts "flat: slices $slice_netlist with $slice_spef"

# Read the corner's libraries
# fakeram_256x64 has a typical view only, and the constraints derate it further.
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set library [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    if {[llength $library] != 1} {
      give_up "no single $group $flavour library at $corner"
    }
    read_liberty $library
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# Link the levels with their hierarchy kept
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier trr
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    give_up "the top has no instance $slice"
  }
}

# Annotate each level's parasitics
if {[catch {read_spef $top_spef} message]} {
  give_up "cannot read $top_spef: $message"
}
foreach slice $slices {
  if {[catch {read_spef -path $slice $slice_spef} message]} {
    give_up "cannot read $slice_spef for $slice: $message"
  }
}

# Constrain the mode with the clock tree built
# The port budgets count from the mean clock arrival only when the SDC is read with the tree marked as built;
# without it they count from the ideal edge, one insertion delay early.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Check that every loaded net is annotated
# Drivers of nothing, such as the job's reserved bits or an adder's unused carry, have no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  give_up "no count in the parasitic annotation report"
}
set unannotated {}
set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)(Found|$)} $annotation] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $loads]} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  check 0 "[llength $unannotated] loaded drivers without parasitics, such as [join [lrange $unannotated 0 4] {, }]"
} else {
  check 1 "every loaded driver has parasitics"
}

# Report setup and hold
foreach {kind delay} {setup max hold min} {
  with_output_to_variable text {report_worst_slack -$delay -digits 2}
  if {![regexp "worst slack $delay (\\S+)" $text -> worst]} {
    give_up "no $kind slack in: $text"
  }
  with_output_to_variable text {report_tns -$delay -digits 2}
  if {![regexp "tns $delay (\\S+)" $text -> total]} {
    give_up "no $kind TNS in: $text"
  }
  check [expr {$worst >= 0}] [format "%s WNS %.1f ps, TNS %.1f ps" $kind $worst $total]
  if {$worst < 0} {
    report_checks -path_delay $delay -group_path_count 3 -format end
  }
}

# Report the paths across the slice boundary
# Each level is timed alone against its own port budgets, so these paths show whether the budgets add up.
set boundary [get_pins -quiet [lmap slice $slices {string cat $slice /*}]]
set boundary [lsearch -all -inline -not -regexp [lmap pin $boundary {get_full_name $pin}] {/(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $boundary]] 0]
  if {$path eq ""} {
    give_up "no $kind path across the slice boundary"
  }
  set slack [expr {[get_property $path slack]}]
  check [expr {$slack >= 0}] [format "%s across the slice boundary %.1f ps, from %s to %s" $kind $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Find each clock's mean arrival at its registers
# Macros and clock gates are left out, as they are no sinks of the tree.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return $arrival
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} continue
  dict lappend sinks [get_name [lindex $clocks 0]] [list [get_full_name $pin] $arrival]
}
set means {}
dict for {clock pins} $sinks {
  set sum 0.0
  foreach pair $pins {
    set sum [expr {$sum + [lindex $pair 1]}]
  }
  dict set means $clock [expr {$sum / [llength $pins]}]
  puts [format "flat: clock %s reaches %d registers, mean arrival %.1f ps" $clock [llength $pins] [expr {[dict get $means $clock]}]]
}

# Hold the slices' port registers to the window around the mean
# The window is 5% of the period or 30 ps, whichever is larger, as on ASAP7 at sign-off.
# Clock, reset and scan pins are left out, as the reset and the scan enable reach nearly every register.
foreach slice $slices {
  set registers {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    if {[regexp {/(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if {[string match $slice/* [get_full_name $pin]]} {
      dict set registers [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[string match $slice/* [get_full_name $pin]]} {
      dict set registers [get_full_name [get_property $pin instance]] 1
    }
  }
  set worst 0.0
  set worst_register none
  set count 0
  foreach register [dict keys $registers] {
    # Clock gates are no sinks of the tree: the registers behind them are counted instead.
    if {[string match ICG* [get_property [get_cells $register] ref_name]]} continue
    foreach pin [get_pins -quiet $register/CLK] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} continue
      set clock [get_name [lindex $clocks 0]]
      set arrival [clock_arrival $pin]
      if {$arrival eq "" || ![dict exists $means $clock]} continue
      set period [get_property [lindex $clocks 0] period]
      set window [expr {max(0.05 * $period, 30.0)}]
      set offset [expr {$arrival - [dict get $means $clock]}]
      incr count
      if {abs($offset) - $window > abs($worst) - $window || $worst_register eq "none"} {
        set worst $offset
        set worst_register [get_full_name $pin]
        set worst_window $window
      }
    }
  }
  if {$count == 0} {
    check 0 "$slice has no port registers with a clock arrival"
    continue
  }
  check [expr {abs($worst) <= $worst_window}] [format "%s: %d port registers, worst %+.1f ps from the mean at %s, window %.1f ps" \
    $slice $count $worst $worst_register $worst_window]
}

# Verdict
if {$failures} {
  puts "flat: FAIL  $corner $mode, $failures checks failed"
  exit 1
}
puts "flat: PASS  $corner $mode"
exit 0
