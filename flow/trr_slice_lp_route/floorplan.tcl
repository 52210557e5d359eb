# Slice floorplan, low-power revision

# Run the released floorplan, then put every pin where release 1.4's slice has it
# The released pin placer orders pins by the netlist, which the revision changes.
source $::env(FLOW)/trr_slice/floorplan.tcl
source $::env(FLOW)/trr/pins.tcl
place_pin_table constraints/trr_slice_pins.csv

# Place the macro clock gates at their macros' clock pins
source $::env(FLOW)/lp_gates.tcl
place_macro_gates fakeram_256x64 clk $macro_halo
report_stage floorplan
save_stage floorplan 1
