# Slice clock tree, low-power revision

# Run the released stage with the revision's clock step in place of its SRAM steps
set ::lp_clock_stage 1
source $::env(FLOW)/trr_slice/cts.tcl
