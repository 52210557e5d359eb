# Slice scan flop swap

source $::env(FLOW)/common.tcl
source $::env(FLOW)/scan.tcl
source $::env(FLOW)/$part/settings.tcl
open_stage $::env(INPUT)

# Swap every flop of the slice
# The slice has no synchronizer, since its reset arrives already synchronized and pipelined.
swap_scan_flops scan_en {}

report_stage scan_swap
save_stage scan_swap
