# Crosstalk repair settings

# Ends are repaired to these slacks on coupling-aware timing. A driver is a victim when its net runs longer than
# victim_length on a late path. Hold cells step up one size for each hold_step of need, and go only where the end keeps
# setup_room of setup after them.
set repair_rounds 3
set setup_target 5
set hold_target 3
set victim_length 30.0
set victim_buffer BUFx4f_ASAP7_75t_L
set hold_step 12
set setup_room 60
