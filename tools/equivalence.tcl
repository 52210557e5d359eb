# Equivalence of a netlist with the RTL

set top $::env(TOP)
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
set block_libs [lmap lib [expr {[info exists ::env(BLOCK_LIBS)] ? [split [string trim $::env(BLOCK_LIBS)]] : {}}] {file normalize $lib}]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? [split [string trim $::env(BLACKBOXES)]] : {}}]
set clocks [expr {[info exists ::env(CLOCKS)] ? [split [string trim $::env(CLOCKS)]] : {clk}}]

# Write the reference without the scan outputs
# Scan is added after synthesis, so the RTL's scan outputs are tied off and compared in neither design.
set command [list gatesyn ref --top $top --remove-port scan_out -o $inputs/ref.v --findings $inputs/findings.txt]
foreach lib [concat $libs $block_libs] {
  lappend command --lib $lib
}
foreach box $blackboxes {
  lappend command --blackbox $box
}
puts "equivalence: writing the reference of $top"
exec {*}$command {*}[split [string trim $::env(RTL)]] >@ stdout 2>@ stderr

# Copy the netlist without the scan outputs
set file [open $::env(NETLIST)]
set netlist [read $file]
close $file
regsub {\n\s*output\s+(\[\d+:0\])\s+scan_out\s*;} $netlist "\n wire \\1 scan_out;" netlist
regsub {\(([^;]*?)\mscan_out\s*,\s*} $netlist {(\1} netlist
regsub {,\s*scan_out\s*\)} $netlist {)} netlist

# Leave out the taps, which have no logic
regsub -all -line {^\s*TAPCELL_ASAP7_75t_S?L\s+\S+\s*\(\);\n} $netlist {} netlist
set file [open $inputs/net.v w]
puts -nonewline $file $netlist
close $file
file copy $::env(STAGES) $inputs/stages

# Job
set quoted [join [lmap lib [concat $libs $block_libs] {string cat ' $lib '}] {, }]
set file [open $work/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \[$quoted\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $file "control_rule: off"
}
puts $file "constants: {scan_en: 0}"
puts $file "hints: \['in/stages'\]"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
puts $file "threads: 4"
puts $file "budget_wall_s: 1800"
close $file

# Prove
puts "equivalence: proving $::env(NETLIST) against the RTL"
cd $work
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "equivalence: FAIL (exit $code), see $work/eqcheck.log"
  exit 1
}
puts "equivalence: PASS"
