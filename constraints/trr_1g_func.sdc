# Top level, 1 GHz grade, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and pclk
# The clocks are asynchronous and every crossing passes a synchronizer or a four-phase handshake, so each path is bounded to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from the APB side into clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks is covered by the synchronizers, not by timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Hold scan shift off
# Functional operation runs with scan_en low, which keeps the shift paths out of this mode.
set_case_analysis 0 [get_ports scan_en]

# Port load and drive
set_load 10 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port groups
proc ports_of {direction patterns} {
  get_ports $patterns -filter "direction == $direction"
}
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

# clk ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach {budget patterns} [list 400 m_axi_* 500 job_* 448 {desc* prm*} 500 {pt_in* pt_out*} 500 [list rst_n scan_en {*}$clk_scan_in {*}$clk_scan_out]] {
  set inputs [ports_of input $patterns]
  set outputs [ports_of output $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# APB ports and the pclk scan chain
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000 [ports_of input apb_*]
set_input_delay {*}$apb -min 0 [ports_of input apb_*]
set_output_delay {*}$apb -max 5000 [ports_of output apb_*]
set_output_delay {*}$apb -min 0 [ports_of output apb_*]
set_input_delay {*}$apb -max 500 [get_ports {presetn scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {presetn scan_in[39]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays are derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
