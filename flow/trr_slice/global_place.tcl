# Slice global placement

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_stage $::env(INPUT)

# Place timing-driven
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage global_place
save_stage global_place
