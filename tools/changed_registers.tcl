# Registers whose next state differs between two netlists

set kit [file normalize $::env(KIT)]
set work [file normalize $::env(OUT)]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs

# Libraries of the slow corner
set libs {}
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
lappend libs $kit/lib/NLDM/fakeram_256x64.lib

# Write the ports of the black boxes from the new RTL
set command [list gatesyn ref --top trr --blackbox trr_slice -o $inputs/ref.v --findings $inputs/findings.txt]
foreach lib $libs {
  lappend command --lib $lib
}
puts "changed: writing the black boxes of the new RTL"
exec {*}$command {*}[split [string trim $::env(RTL)]] >@ stdout 2>@ stderr
file copy $::env(OLD) $inputs/old.v
file copy $::env(NEW) $inputs/new.v

# Job
# Registers pair by name, so every register whose next-state logic changed is a failing point of its own.
set quoted [join [lmap lib $libs {string cat ' $lib '}] {, }]
set file [open $work/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/old.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/new.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: 'trr'"
puts $file "verilog_design2_top: 'trr'"
puts $file "liberty_files: \[$quoted\]"
puts $file "mode: strict"
puts $file "registers: paired"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \['clk', 'pclk'\]"
puts $file "control_rule: off"
puts $file "max_reported_differences: 100000"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
puts $file "threads: 4"
puts $file "budget_wall_s: 1800"
close $file

# Compare
# Only a finding of difference answers the question: a pass means the change reached no register, and no answer
# leaves points undecided.
puts "changed: comparing $::env(NEW) with $::env(OLD)"
cd $work
set code 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
if {$code != 1} {
  puts stderr "changed: FAIL, the comparison ended with exit $code, see $work/eqcheck.log"
  exit 1
}
set file [open $work/report.json]
set report [read $file]
close $file
package require json
set report [json::json2dict $report]
set diagnosis [dict get $report diagnosis]
if {[dict get $diagnosis undecided] != 0 || [llength [dict get $diagnosis open]] != 0} {
  puts stderr "changed: FAIL, points left undecided or open, see $work/eqcheck.log"
  exit 1
}

# List the failing registers
set registers {}
set others {}
foreach point [dict get $diagnosis failing] {
  set name [dict get $point candidate]
  if {[regexp {^(.*):data$} $name -> register]} {
    lappend registers $register
  } else {
    lappend others $name
  }
}
if {[llength $registers] != [dict get $diagnosis failing_found]} {
  puts stderr "changed: FAIL, [dict get $diagnosis failing_found] points differ but [llength $registers] are register inputs: $others"
  exit 1
}
set file [open $work/registers.txt w]
puts $file [join [lsort -unique $registers] \n]
close $file
puts "changed: [llength [lsort -unique $registers]] registers differ, listed in $work/registers.txt"
