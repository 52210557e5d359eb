# Top settings, overflow change

# The change keeps release 1.4's floorplan, grid, layers, margins and spare plan.
source $::env(FLOW)/trr_spare/settings.tcl
