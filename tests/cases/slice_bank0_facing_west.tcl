# Slice settings with bank 0 facing west

# Floorplan
# The slice width follows from its area and the top's 2:1 die, whose frame is given here.
set utilization 0.52
set top_slices 4
set top_channel 12.0
set top_margin 5.5
set top_south_strip 5.0
set top_spine 56.0
set bank_orientation {0 R0 1 R0}
set macro_halo 1.0
set buffer_strip 4.0
set north_pins {tile_* creq_* vreq_* ret_* err_* clk rst_n scan_*}
set south_pins {desc_* prm_*}
set pin_layer M5

# Taps and power grid
set tap_distance 25
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set supply_pin_layer M5

# Placement
set place_density 0.70

# Scan
set sync_first_stage *_sync.stage1*
set scan_chains 8
set scan_first_chain 0

# Routing
set signal_layers M1-M5
