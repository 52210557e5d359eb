# Top hand-off views

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)

# Read the slow and fast corners for a mode, else this corner alone with the slices' view of it
if {$mode ne ""} {
  read_corner_libs
} else {
  set ::env(BLOCK_LIBS) [regsub {_ss\.lib$} [string trim $::env(BLOCK_LIBS)] "_$corner.lib"]
  read_libs
}
read_db $::env(INPUT)

# Extract the wires with the upper straps' resistance
source $kit/setRC.tcl
source_hooks timing
dict for {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[hook_options extraction]

# Write the corner's parasitics
if {$mode eq ""} {
  write_spef $out/${design}_$corner.spef
  puts "stage: wrote $out/${design}_$corner.spef"
  exit
}

# Write the mode's constraints as the timer reads them
# They are read after extraction, so the port budgets count from the clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/${design}_$mode.sdc
puts "stage: wrote $out/${design}_$mode.sdc"
