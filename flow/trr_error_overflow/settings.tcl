# Top settings, release 1.5

# The top keeps release 1.4's floorplan, pins, grid, layers, margins, crosstalk targets and spare groups.
source $::env(FLOW)/trr_spare/settings.tcl
source $::env(FLOW)/crosstalk_settings.tcl

# Scan enable
# The clock stage keeps the tree's inverters at this size, and a load farther than the reach from its driver gets a
# buffer of its own.
set scan_enable_inverter INVx8_ASAP7_75t_L
set scan_enable_reach 40.0
