# Slice settings, 1 GHz grade

# The grade keeps the released slice's floorplan, grid, layers and margins.
source $::env(FLOW)/trr_slice/settings.tcl

# Floorplan
# The outline is the released slice's, at its die-area goal.
set core_size {91.908 146.340}

# Timing repair
# Routed layouts are repaired on coupling-aware timing, since the coupling estimate of the first routed grade read up to
# 190 ps of setup and 40 ps of hold lost to switching neighbours. The setup margin is kept beyond that estimate. The
# routed hold margin is 0, because coupling-aware hold already holds what the neighbours take, and a margin on top of
# it padded ends that met hold.
set coupling_repair 1
set routed_setup_margin 10
set routed_hold_margin 0
