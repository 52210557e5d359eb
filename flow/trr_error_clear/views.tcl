# Error-clear top hand-off views

source $::env(FLOW)/trr/views.tcl
