# Slice clock tree

source $::env(FLOW)/common.tcl
source $::env(FLOW)/clock.tcl
source $::env(FLOW)/scan.tcl
source $::env(FLOW)/$part/settings.tcl
read_corner_libs
read_db $::env(INPUT)
setup_timing
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock net
# Left on it, they would get a tree of their own and be clocked well ahead of the flops that feed them.
set srams [detach_sram_clocks fakeram_256x64 clk]

# Build the tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}[hook_options clock_tree]
attach_sram_clocks $srams
buffer_bare_gates $clock_buffer $bare_gate_registers

# Order the chains by clock leaf
set chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  lappend chains $chain
}
order_chains_by_clock $chains $sync_first_stage

# Read the constraints against the built tree
set ::clock_tree_built 1
setup_timing
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_corners cts_built
report_clock_skew > $out/cts.skew.rpt

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_stage cts
report_clock_skew >> $out/cts.skew.rpt
save_stage cts
