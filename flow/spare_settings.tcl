# Spare cell settings

# Group contents
# Each entry is a type, its cell and how many a group holds. The kit has no two-input multiplexer, so the AND-OR gate
# with two pairs (AO22) and one of the group's inverters stand in for it. Every cell is LVT and drives x2 or more, so
# that it carries an ECO route of the planned reach at 800 MHz.
set spare_group {
  inv     INVx2_ASAP7_75t_L   2
  invx4   INVx4_ASAP7_75t_L   1
  buf     BUFx4f_ASAP7_75t_L  1
  nand2   NAND2x2_ASAP7_75t_L 1
  nor2    NOR2x2_ASAP7_75t_L  1
  ao21    AO21x2_ASAP7_75t_L  1
  oa21    OA21x2_ASAP7_75t_L  1
  mux2    AO22x2_ASAP7_75t_L  1
  xor2    XOR2x2_ASAP7_75t_L  1
  flop    SDFHx1_ASAP7_75t_L  2
}
set spare_tie TIELOx1_ASAP7_75t_L

# Group sites
# A group sits at the middle of the logic cells of each square of spare_pitch, or of spare_dense_pitch where at least
# spare_dense_share of the square's logic cells belong to the late-change units. The reach bounds are derived in the plan.
set spare_pitch 40.0
set spare_dense_pitch 20.0
set spare_dense_share 0.10
set spare_reach 50.0
set spare_dense_reach 30.0

# Placement of a group's cells
# Each cell takes the free sites within spare_window (Manhattan) of its group's site that the fewest M2 wires cross, so that the
# router reaches its pins without moving the wires of other nets.
set spare_window 5.0
