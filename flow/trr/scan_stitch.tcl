# Top scan stitching

source $::env(FLOW)/common.tcl
source $::env(FLOW)/scan.tcl
source $::env(FLOW)/$part/settings.tcl
open_stage $::env(INPUT)

# Sort the scan flops by clock
# The pclk flops form a chain of their own, so no chain crosses between the asynchronous clocks.
set pclk_flops {}
foreach cell [all_registers -clock pclk -cells] {
  lappend pclk_flops [sta::sta_to_db_inst $cell]
}
set clk_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $pclk_flops} {
    lappend clk_flops $inst
  }
}
set pclk_flops [lmap inst $pclk_flops {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "scan: [llength $clk_flops] clk flops, [llength $pclk_flops] pclk flops"

# Stitch by location
set clk_chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend clk_chains $chain
  }
}
stitch_scan_chains $clk_flops $clk_chains $sync_first_stage
stitch_scan_chains $pclk_flops [list $pclk_chain] $sync_first_stage

# Legalize the swapped and stitched placement
detailed_placement
estimate_parasitics -placement
report_stage scan_stitch
save_stage scan_stitch 1
write_verilog $out/scan_stitch.v
