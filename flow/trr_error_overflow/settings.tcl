# Top settings, overflow change

# The change keeps release 1.4's floorplan, grid, layers, margins and spare plan.
source $::env(FLOW)/trr_spare/settings.tcl

# Branch routing
# New connections join the kept wiring of their nets on the lowest layers that reach it.
set branch_layers {M2 M3 M4}
# Each new wire asks for twice the layer's spacing, which the router gives up where the tracks are full.
set branch_spacing *2
