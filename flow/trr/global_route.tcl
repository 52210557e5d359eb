# Top global route

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_clocked_stage $::env(INPUT)

# Route on the top's layers
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_first

# Repair on the global routes
# repair_design is left out here, because on routes over the slices it buffers thousands of nets against crosstalk
# that no limit asks for, and the spine then overflows. The limits were repaired at placement.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
report_corners global_route
report_stage global_route
save_stage global_route

# Time the long routes at the references' resistivity
# The plan's margins on the return bus and the pass-through rest on a resistance above the kit's, so both are timed at it too.
proc report_long_routes {label} {
  global out
  set routes [list return_bus [get_cells u_return_bus.ret_data_q*] [get_pins u_slice*/ret_*] \
    passthru [get_cells u_passthru.stage2_q*] [get_ports pt_out*]]
  foreach {name from to} $routes {
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    puts [format "route: %s at %s wires, setup slack %.1f ps" $name $label [get_property $path slack]]
    report_checks -path_delay max -from $from -to $to >> $out/long_routes.rpt
  }
}
report_long_routes kit
dict for {layer resistance} $slow_wire_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -global_routing
report_long_routes reference
