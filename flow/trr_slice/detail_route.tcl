# Slice detailed route

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_clocked_stage $::env(INPUT)
set_routing_layers -signal $route_layers -clock $route_layers

# Route, then repair timing on extracted wires
detailed_route -output_drc $out/route_drc.rpt -verbose 1
source_hooks routed

extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
report_corners detail_route
report_stage detail_route
save_stage detail_route
