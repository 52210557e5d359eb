# Top settings, 1 GHz grade

# The grade keeps the released top's floorplan, grid, layers and margins.
source $::env(FLOW)/trr/settings.tcl
