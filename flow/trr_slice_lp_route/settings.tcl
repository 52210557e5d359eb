# Slice settings, low-power revision through routing

source $::env(FLOW)/trr_slice_lp/settings.tcl
