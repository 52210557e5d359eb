# Error-clear top settings

# The change keeps the released top's floorplan, grid, layers and margins.
source $::env(FLOW)/trr/settings.tcl

# Cells of the change
set eco_prefix eco_
set eco_hold_margin 10
