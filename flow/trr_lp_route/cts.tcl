# Top clock tree, low-power revision

# Run the released stage with the revision's clock step in place of its SRAM steps
set ::lp_clock_stage 1
source $::env(FLOW)/trr/cts.tcl

# Keep the scan enable tree through its inverters, buffer its far loads, legalize and save again
source $::env(FLOW)/scan_enable.tcl
finish_scan_enables
report_stage cts
save_stage cts
