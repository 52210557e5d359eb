# Top clock tree

source $::env(FLOW)/common.tcl
source $::env(FLOW)/clock.tcl
source $::env(FLOW)/scan.tcl
source $::env(FLOW)/$part/settings.tcl
read_corner_libs
read_db $::env(INPUT)
setup_timing
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock net
# Left on it, they would share a macro tree with the slices and be clocked well ahead of the flops that feed them.
# The slices stay sinks of the tree, balanced by the insertion delay of their timing views.
set srams [detach_sram_clocks fakeram_256x64 clk]

# Build the tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}[hook_options clock_tree]
attach_sram_clocks $srams
buffer_bare_gates $clock_buffer $bare_gate_registers

# Delay the slices' clock pins where the settings ask for it
if {[info exists slice_clock_delay]} {
  delay_block_clocks $slice_clock_delay $clock_buffer clk
}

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

# Strengthen the scan enable tree and keep it
# scan_en is held constant in both modes, so repairs see no slew on its nets and shrink its buffers for area. Left free,
# a BUFx2 came to drive 43 scan enables and broke the slew limit.
set db [ord::get_db]
set kept 0
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster $scan_enable_buffer]
    $inst setDoNotTouch 1
    incr kept
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "clock: $kept scan enable buffers set to $scan_enable_buffer and kept"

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
