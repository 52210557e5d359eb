# Top settings, release 1.5

# The top keeps release 1.4's floorplan, pins, grid, layers, margins, crosstalk targets and spare groups.
source $::env(FLOW)/trr_spare/settings.tcl
source $::env(FLOW)/crosstalk_settings.tcl
