# Top settings, low-power revision through routing

source $::env(FLOW)/trr_lp/settings.tcl
