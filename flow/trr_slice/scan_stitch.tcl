# Slice scan stitching

source $::env(FLOW)/common.tcl
source $::env(FLOW)/scan.tcl
source $::env(FLOW)/$part/settings.tcl
open_stage $::env(INPUT)

# Stitch eight chains by location
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  lappend chains $chain
}
stitch_scan_chains $flops $chains $sync_first_stage

# Legalize the swapped and stitched placement
detailed_placement
estimate_parasitics -placement
report_stage scan_stitch
save_stage scan_stitch 1
write_verilog $out/scan_stitch.v
