# Top settings, crosstalk repair

# The repair keeps release 1.1's floorplan, grid, layers and margins.
source $::env(FLOW)/trr/settings.tcl

# Crosstalk repair
# As the slice's repair.
set repair_rounds 3
set setup_target 5
set hold_target 3
set victim_length 30.0
set victim_buffer BUFx4f_ASAP7_75t_L
set hold_step 12
set setup_room 60
