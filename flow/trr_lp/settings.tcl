# Top settings, low-power revision

# The revision keeps release 1.4's floorplan, pins, grid, layers, margins, crosstalk targets and spare groups.
source $::env(FLOW)/trr_spare/settings.tcl
source $::env(FLOW)/crosstalk_settings.tcl

# Macro clock gates
# Each gate takes its clock this many tree levels above the register leaf nearest its macro, so that the gate's own
# delay stands in for the tree's last buffers and the macro's clock arrives about where release 1.5's did. One level
# left the cache macros' clocks about 50 ps later than release 1.5's at the slow corner.
set macro_gate_level 2
# The wrapper's ICGx1 takes about 100 ps at the slow corner to drive a macro's 25 fF clock pin, so each macro gate is
# swapped for a stronger gate of the same function.
set macro_gate_cell ICGx4_ASAP7_75t_L

# Use the revision's clock step in the clock stage alone
if {[info exists ::lp_clock_stage]} {
  source $::env(FLOW)/lp_clock.tcl
}

# Scan enable
# The clock stage keeps the tree's inverters at this size, and a load farther than the reach from its driver gets a
# buffer of its own.
set scan_enable_inverter INVx8_ASAP7_75t_L
set scan_enable_reach 40.0

# Crosstalk repair
# Flat timing of the whole block read the pass-through's first stage 7 ps worse in hold at FF than the top alone
# (u_passthru.stage1_q[28], -1.3 ps), so the revision's top repairs hold with coupling to 6 ps in place of 3.
set hold_target 6
