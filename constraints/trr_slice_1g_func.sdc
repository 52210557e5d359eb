# Slice, 1 GHz grade, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off
# Functional operation runs with scan_en low, which keeps the shift paths out of this mode.
set_case_analysis 0 [get_ports scan_en]

# Port load and drive
set_load 10 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Top interface and raster ports
# Every slice port is registered next to its pin. The budgets are the time that the grade's flat paths take outside
# each group of ports, rounded up with about 40 ps to spare: the top's route to the raster ports takes up to 576 ps,
# and tile_ready into the walker's dispatch logic 663 ps. Every other port takes at most 503 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set raster_ports [get_ports {desc_* prm_*}]
set dispatch_ports [get_ports tile_ready]
set top_inputs [all_inputs -no_clocks]
set top_outputs [all_outputs]
foreach port [concat $raster_ports $dispatch_ports] {
  set top_inputs [lsearch -all -inline -not -exact $top_inputs $port]
  set top_outputs [lsearch -all -inline -not -exact $top_outputs $port]
}
set_input_delay {*}$outside -max 560 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 560 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
set_input_delay {*}$outside -max 620 [get_ports {desc_* prm_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {desc_* prm_*} -filter "direction == input"]
set_output_delay {*}$outside -max 620 [get_ports {desc_* prm_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {desc_* prm_*} -filter "direction == output"]
set_output_delay {*}$outside -max 700 $dispatch_ports
set_output_delay {*}$outside -min 0 $dispatch_ports

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays are derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
