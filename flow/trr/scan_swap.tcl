# Top scan flop swap

source $::env(FLOW)/common.tcl
source $::env(FLOW)/scan.tcl
source $::env(FLOW)/$part/settings.tcl
open_stage $::env(INPUT)

# Swap every flop but the reset synchronizers
# Their flops assert asynchronously, and no ASAP7 scan flop has an asynchronous reset.
swap_scan_flops scan_en *reset_sync.*

report_stage scan_swap
save_stage scan_swap
