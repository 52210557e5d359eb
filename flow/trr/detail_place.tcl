# Top detailed placement

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_stage $::env(INPUT)

# Buffer the ports and repair slew, load and fanout
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
save_stage detail_place 1
write_verilog $out/detail_place.v
