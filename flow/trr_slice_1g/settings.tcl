# Slice settings, 1 GHz grade

# The grade keeps the released slice's floorplan, grid, layers and margins.
source $::env(FLOW)/trr_slice/settings.tcl

# Floorplan
# The outline is the released slice's, at its die-area goal.
set core_size {91.908 146.340}
