# Top settings, 1 GHz grade

# The grade keeps the released top's floorplan, grid, layers and margins.
source $::env(FLOW)/trr/settings.tcl

# Clock tree
# Flat timing of the first routed grade put the top's own registers 16, 46, 40 and 38 ps at FF (23, 62, 54 and 51 ps
# at SS) after the registers of slices 0 to 3, which moved the block's mean clock arrival and left the top's input
# ports up to 19 ps short of hold in flat timing. Each slice's clock pin gets that delay in buffers of about 15 ps.
set slice_clock_delay {u_slice0 1 u_slice1 3 u_slice2 3 u_slice3 3}

# Timing repair
# Routed layouts are repaired on coupling-aware timing, since the coupling estimate of the first routed grade read about
# 450 ps of setup lost on the return bus to slice 0 and 60 ps of hold on the pass-through's first stage. The setup
# margin is kept beyond that estimate. The routed hold margin is 0, because coupling-aware hold already holds what the
# neighbours take, and a margin on top of it padded 280 ends that met hold.
set coupling_repair 1
set routed_setup_margin 10
set routed_hold_margin 0
# Keep the tree as built in the routed repair, so that the slices' clock delays above stay balanced against the
# top's own registers.
set routed_keep_clock_tree 1
