# Top fill and final views

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_clocked_stage $::env(INPUT)

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the routing once more
source_hooks final
drt::check_drc -output_file $out/drc.rpt

# Save before extraction, which drops the router's patches
save_stage final 1
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# Give the upper straps their resistance
dict for {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]
write_spef $out/final.spef
report_corners final
report_stage final
