# Top settings with an APB span too narrow for its pins

source flow/trr/settings.tcl
set apb_span 5.0
