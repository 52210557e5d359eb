# Top settings, crosstalk repair

# The repair keeps release 1.1's floorplan, grid, layers and margins.
source $::env(FLOW)/trr/settings.tcl
source $::env(FLOW)/crosstalk_settings.tcl
