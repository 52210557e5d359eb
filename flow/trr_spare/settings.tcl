# Top settings, spare cells

# The spares keep release 1.3's floorplan, grid, layers and margins.
source $::env(FLOW)/trr/settings.tcl
source $::env(FLOW)/spare_settings.tcl

# Late-change units
# Walker, pointer cache, AXI read and APB registers
set spare_dense_units {u_walker* u_ptr_cache* u_axi_read* u_apb_regs*}
