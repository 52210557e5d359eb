# Slice settings, spare cells

# The spares keep release 1.3's floorplan, grid, layers and margins.
source $::env(FLOW)/trr_slice/settings.tcl
source $::env(FLOW)/spare_settings.tcl

# Late-change units
# List readers, merge and vertex fetch
set spare_dense_units {g_list* u_merge* u_vertex_fetch*}
