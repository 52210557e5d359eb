# Slice views for the top

source $::env(FLOW)/common.tcl
read_libs
read_db $::env(INPUT)

# Time without the port drivers
# The driving cell would be counted into every arc of the view, so the constraints are read without it.
set timing_view 1
read_sdc $::env(SDC)
source $kit/setRC.tcl
source_hooks timing
estimate_parasitics -placement

# Write this corner's view
# Each corner is written in a session of its own, since a second corner loaded would give every view the slow clock-to-output.
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name trr_slice_$corner $out/trr_slice_$corner.lib
puts "stage: wrote $out/trr_slice_$corner.lib"

# Write the abstract with the slow view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/trr_slice.lef
  puts "stage: wrote $out/trr_slice.lef"
}
