# Top settings, release 1.5 through routing

source $::env(FLOW)/trr_error_overflow/settings.tcl
