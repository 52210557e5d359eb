# Slice settings, crosstalk repair

# The repair keeps the released slice's floorplan, grid, layers and margins.
source $::env(FLOW)/trr_slice/settings.tcl

# Crosstalk repair
# Ends are repaired to these slacks on coupling-aware timing. A driver is a victim when its net runs longer than
# victim_length on a late path; hold cells step up one size for each hold_step of need, and go only where setup keeps
# setup_room after them.
set repair_rounds 3
set setup_target 5
set hold_target 3
set victim_length 30.0
set victim_buffer BUFx4f_ASAP7_75t_L
set hold_step 12
set setup_room 60
