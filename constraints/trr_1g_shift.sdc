# Top level, 1 GHz grade, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and pclk
# The clocks stay asynchronous in shift and every crossing passes a synchronizer or a four-phase handshake, so each path keeps the grade's functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from the APB side into clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks is covered by the synchronizers, not by timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Hold scan shift on
# Shift mode is defined by scan_en high, so only the chains and the clock gates' test path are timed from the scan flops.
set_case_analysis 1 [get_ports scan_en]

# Port load and drive
set_load 10 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port groups
proc ports_of {direction patterns} {
  get_ports $patterns -filter "direction == $direction"
}
set pclk_ports [list apb_* presetn {scan_in[39]} {scan_out[39]}]

# clk ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set clk_inputs [all_inputs -no_clocks]
foreach port [ports_of input $pclk_ports] {
  set clk_inputs [lsearch -all -inline -not -exact $clk_inputs $port]
}
set clk_outputs [all_outputs]
foreach port [ports_of output $pclk_ports] {
  set clk_outputs [lsearch -all -inline -not -exact $clk_outputs $port]
}
set_input_delay {*}$outside -max 2500 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2500 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# pclk ports
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 2500 [ports_of input $pclk_ports]
set_input_delay {*}$apb -min 0 [ports_of input $pclk_ports]
set_output_delay {*}$apb -max 2500 [ports_of output $pclk_ports]
set_output_delay {*}$apb -min 0 [ports_of output $pclk_ports]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays are derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
