# Synthesis of one level

set kit $::env(KIT)
set top $::env(TOP)
set out $::env(OUT)
file mkdir $out

# Slow corner libraries
# LVT is read first, so it sets the units and gives the flops. fakeram_256x64 comes last.
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach view [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty $view
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef

# Cells left out
# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed by the flow or instantiated in the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Sources
foreach box [split [string trim $::env(BLACKBOXES)]] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[split [string trim $::env(RTL)]]

# Registers as written
# The rtl check of sign-off pairs registers by name, so none may be joined, dropped or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [split [string trim $::env(RESETS)]]

# Constraints and build
set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff $::env(SDC)
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synthesize -stages $out/stages {*}$options

# Reports and netlist
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
write_netlist $out/synth.v
