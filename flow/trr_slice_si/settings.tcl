# Slice settings, crosstalk repair

# The repair keeps the released slice's floorplan, grid, layers and margins.
source $::env(FLOW)/trr_slice/settings.tcl
source $::env(FLOW)/crosstalk_settings.tcl
