# Shared steps of the flow

set kit $::env(KIT)
set design $::env(DESIGN)
# A grade of a level builds the same module with settings of its own.
set part [expr {[info exists ::env(PART)] ? $::env(PART) : $design}]
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Source the tool's own settings for a step, if the build names any
proc source_hooks {step} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
    if {[info commands ::hooks::$step] ne ""} {
      ::hooks::$step
    }
  }
}

# Give a command the tool's own options for a step, if the build names any
proc hook_options {step} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
    if {[info commands ::hooks::${step}_options] ne ""} {
      return [::hooks::${step}_options]
    }
  }
  return {}
}

# Read the technology and cell views
proc read_lefs {} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $kit/lef/fakeram_256x64.lef
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
}

# Read one corner, the slow one unless CORNER names another
proc read_libs {} {
  global kit
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    read_liberty $lib
  }
}

# Read the slow and the fast corner
# Stages behind the clock tree repair setup and hold at both, because the SRAM's hold and the short paths bind at the fast one.
# A block's fast view lies beside its slow one, named with _ff for _ss.
proc read_corner_libs {} {
  global kit
  set ::corners {slow fast}
  define_corners {*}$::corners
  foreach {corner tag suffix} {slow SS _ss fast FF _ff} {
    foreach flavour {LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
      read_liberty -corner $corner [regsub {_ss\.lib$} $lib "$suffix.lib"]
    }
  }
}

# Read constraints, wire values and cells left out
# DFFHQx4 has no scan twin, and the platform's narrow cells crowd the pins.
proc setup_timing {} {
  global kit
  read_sdc $::env(SDC)
  source $kit/setRC.tcl
  source_hooks timing
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Repair hold with the kit's delay cells
# The delay cells fall under the narrow-cell bar of setup_timing, so they are freed for hold repair alone. Ends that
# already meet the margin get no padding, since sign-off times no crosstalk.
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}[hook_options hold_repair]
  set_dont_use $hold_cells
}

# Open the previous stage's database
proc open_stage {odb} {
  read_libs
  read_db $odb
  setup_timing
}

# Open a stage behind the clock tree at both corners
# The constraints are read with the tree marked as built, so the port delays count from the registers' mean clock arrival.
proc open_clocked_stage {odb} {
  read_corner_libs
  read_db $odb
  set ::clock_tree_built 1
  setup_timing
  set_propagated_clock [all_clocks]
}

# Save this stage's database
proc save_stage {name {def 0}} {
  global out
  write_db $out/$name.odb
  if {$def} {
    write_def $out/$name.def
  }
  puts "stage: saved $out/$name.odb"
}

# Count cells by kind
proc count_cells {} {
  set counts [dict create all 0 slvt 0 flops 0 scan 0 macros 0 taps 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    dict incr counts all
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan }
  }
  return $counts
}

# Measure cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set used 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / (double([$core dx]) * [$core dy])}
}

# Report timing and cell counts of a stage
proc report_stage {name} {
  global out
  set counts [count_cells]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set report $out/$name.summary
  set file [open $report w]
  puts $file "stage $name"
  puts $file [format "cells %d (macros %d, taps %d)" [dict get $counts all] [dict get $counts macros] [dict get $counts taps]]
  puts $file [format "flops %d, scan flops %d" [dict get $counts flops] [dict get $counts scan]]
  puts $file [format "slvt %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts all])}]]
  puts $file [format "utilization %.1f%%" [utilization]]
  puts $file [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $wns $tns $hold]
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 > $out/$name.hold.rpt
  set file [open $report]
  foreach line [split [string trim [read $file]] \n] {
    puts "stage: $line"
  }
  close $file
}

# Report setup and hold at each corner
proc report_corners {name} {
  global out
  set file [open $out/$name.corners w]
  foreach corner $::corners {
    set line [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $file $line
    puts "stage: $line"
  }
  close $file
}
