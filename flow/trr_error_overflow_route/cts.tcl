# Top clock tree, release 1.5

# Run the released stage
source $::env(FLOW)/trr/cts.tcl

# Keep the scan enable tree through its inverters, buffer its far loads, legalize and save again
# With the released stage alone, 17 scan enable pins of this top broke the slew limit in both modes at SS, up to
# 336 ps against 320 ps.
source $::env(FLOW)/scan_enable.tcl
finish_scan_enables
report_stage cts
save_stage cts
