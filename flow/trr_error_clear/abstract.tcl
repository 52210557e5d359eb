# Error-clear top views for the chip

# The changed top keeps the released top's pins and outline, so its views are written the same way.
source $::env(FLOW)/trr/abstract.tcl
