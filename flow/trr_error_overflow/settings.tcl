# Top settings, release 1.5

# The top keeps release 1.4's floorplan, pins, grid, layers, margins, crosstalk targets and spare groups.
source $::env(FLOW)/trr_spare/settings.tcl
source $::env(FLOW)/crosstalk_settings.tcl

# Scan enable
# The clock stage keeps the tree's inverters at this size, and a load farther than the reach from its driver gets a
# buffer of its own.
set scan_enable_inverter INVx8_ASAP7_75t_L
set scan_enable_reach 40.0
# A far-load buffer farther than this from its driver takes a repeater halfway. One 155 um from its driver, in the
# strip south of the slices, saw 352 ps of slew on its input.
set scan_enable_repeat 80.0
