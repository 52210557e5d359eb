# Top clock tree, low-power revision

# Run the released stage with the revision's clock step in place of its SRAM steps
set ::lp_clock_stage 1
source $::env(FLOW)/trr/cts.tcl

# Keep the scan enable tree through its inverters, buffer its far loads, legalize and save again
keep_scan_enable_tree $scan_enable_buffer $scan_enable_inverter
split_scan_enables $scan_enable_buffer $scan_enable_reach
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
save_stage cts
