# Coupling-aware timing estimate of a routed database, by laypnr's crosstalk terms
# Times INPUT at the slow and fast corner without and with coupling, lists the worst ends with coupling and, on each
# path, the nets whose coupling costs it most (the same path timed again without coupling). Nothing is saved.

source $::env(FLOW)/common.tcl
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set started [clock seconds]
open_clocked_stage $::env(INPUT)

# Give the upper straps their resistance, as the top's final stage does; layers without wires take no change
set straps [expr {[info exists ::env(STRAP_RESISTANCE)] ? $::env(STRAP_RESISTANCE) : {M8 8.4e-3 M9 8.9e-3}}]
dict for {layer resistance} $straps {
  set_layer_rc -layer $layer -resistance $resistance
}

# Extract with the kit's rules, as the final stage does
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]

# Print a result line and keep it for the summary
set lines {}
proc result {line} {
  lappend ::lines $line
  puts "crosstalk: $line"
}

# Read the worst slack of a check at a corner, in ps, or stop
proc worst {corner check} {
  set slack [sta::worst_slack [dict get {setup -max hold -min} $check] -corner $corner]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "crosstalk: no $check slack at $corner ($slack)"
  }
  return $slack
}

# Convert a time of the timer to ps
proc ps {time} {
  sta::time_sta_ui $time
}

# Read a path's slack, required time, launch clock arrival and points, and the options that find it again
# The launch clock arrives at the start as the last clock point of the JSON report, before its data path.
proc path_record {end corner delay} {
  set points {}
  set options [list -path_delay $delay -scenes $corner]
  foreach point [$end points] {
    lappend points [list [$point pin] [ps [$point arrival]]]
    lappend options [dict get {^ -rise_through v -fall_through} [$point edge]] [$point pin]
  }
  lset options end-1 [string map {through to} [lindex $options end-1]]
  sta::with_output_to_variable json { report_checks {*}$options -format json }
  set clock [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $json 0 [string first {"source_path"} $json]]]
  set launch [expr {[llength $clock] ? [ps [lindex $clock end]] : 0.0}]
  list [ps [$end slack]] [ps [$end required]] $launch $points $options
}

# Read the worst setup and hold without coupling
if {[get_signoff_aim] ne ""} {
  set_signoff_aim -off
}
foreach corner $corners {
  foreach check {setup hold} {
    dict set without $corner $check [worst $corner $check]
  }
}

# Turn on the coupling terms alone
# Coupling only: -coupling 2 is as sign-off finds it, -fitted_terms 0 drops the terms without basis in wires (-share, -early, -stacks and kin), -layout 0 the port, tree and block-copy parts.
set_signoff_parts -fitted_terms 0 -layout 0 -crosstalk_terms 1
set_signoff_aim -coupling 2
foreach corner $corners {
  foreach check {setup hold} {
    result [format "%s %s without %.1f ps, with %.1f ps" $corner $check [dict get $without $corner $check] [worst $corner $check]]
  }
}

# Report the worst paths with coupling
set file [open $out/crosstalk.rpt w]
close $file
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count $count -endpoint_path_count 1 -fields {net capacitance slew} \
      -digits 1 >> $out/crosstalk.rpt
  }
}
report_failing_paths -bits -slack_max 100000 -max_count $count -format tsv -file $out/crosstalk_setup.tsv

# Take the worst ends of each check over both corners
foreach {check delay} {setup max hold min} {
  set found {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -sort_by_slack] {
      lappend found [list [ps [$end slack]] $corner [get_full_name [$end pin]] $end]
    }
  }
  set kept {}
  foreach item [lsort -real -index 0 $found] {
    lassign $item slack corner name end
    if {[dict size $kept] == $count} break
    if {[dict exists $kept $name]} continue
    dict set kept $name [list $corner {*}[path_record $end $corner $delay]]
  }
  dict set ends $check $kept
}

# Turn the neighbours' terms off again and check that the aim then times as without it
set_signoff_parts -crosstalk_terms 0
foreach corner $corners {
  foreach check {setup hold} {
    if {abs([worst $corner $check] - [dict get $without $corner $check]) > 0.05} {
      error "crosstalk: the aim without its coupling terms times $corner $check otherwise than without the aim"
    }
  }
}

# Time each path once more without coupling and charge each net the change of its stage
# A net's stage runs from the previous load pin, or the launch clock at the start, to its load pin on the path; the
# capture and check hold the capture clock, the setup or hold time and the pessimism removed.
foreach {check delay sign} {setup max -1 hold min 1} {
  set rank 0
  dict for {name record} [dict get $ends $check] {
    lassign $record corner slack required launch points options
    set again [find_timing_paths {*}$options]
    if {[llength $again] != 1} {
      error "crosstalk: cannot time the $check path to $name at $corner without coupling"
    }
    lassign [path_record $again $corner $delay] slack0 required0 launch0 points0
    set costs [list "(launch clock)" [expr {$sign * ($launch - $launch0)}] "(capture and check)" [expr {-$sign * ($required - $required0)}]]
    set before [list $launch $launch0]
    foreach point [lrange $points 1 end] point0 [lrange $points0 1 end] {
      lassign $point pin arrival
      if {[$pin is_driver] && $point ne [lindex $points end]} continue
      set change [expr {($arrival - [lindex $before 0]) - ([lindex $point0 1] - [lindex $before 1])}]
      lappend costs [get_full_name [get_nets -of_objects $pin]] [expr {$sign * $change}]
      set before [list $arrival [lindex $point0 1]]
    }
    set most {}
    foreach {part cost} [lrange [lsort -stride 2 -index 1 -real $costs] 0 5] {
      if {$cost <= -0.05} {
        lappend most [format "%s %.1f ps" $part $cost]
      }
    }
    result [format "%s %d %s %s with %.1f ps, without %.1f ps, coupling %.1f ps; most: %s" $check [incr rank] $corner $name \
      $slack $slack0 [expr {$slack - $slack0}] [expr {[llength $most] ? [join $most ", "] : "none"}]]
  }
}

# Write the summary
set file [open $out/crosstalk.summary w]
puts $file [join $lines \n]
close $file
puts "crosstalk: done in [expr {[clock seconds] - $started}] s, nothing saved"
