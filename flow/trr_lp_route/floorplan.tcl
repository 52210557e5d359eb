# Top floorplan, low-power revision

# Run the released floorplan, then place the macro clock gates at their macros' clock pins
source $::env(FLOW)/trr/floorplan.tcl
source $::env(FLOW)/lp_gates.tcl
place_macro_gates fakeram_256x64 clk $macro_halo
report_stage floorplan
save_stage floorplan 1
