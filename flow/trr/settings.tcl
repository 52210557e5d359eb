# Top settings

# Floorplan
set aspect_ratio 2.0
set slice_count 4
set slice_channel 12.0
set side_margin 5.5
set south_strip 5.0
set cache_orientation {lo R0 hi MY}
set macro_halo 1.0
set stage_region_width 12.0
set pin_layers {north M5 south M5 west M6 east M6}
set axi_span 120.0
set apb_offset -110.0
set apb_span 70.0

# Taps and power grid
set tap_distance 25
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set upper_strap_width 1.6
set upper_strap_spacing 1.0
set upper_strap_pitch 20.0
set supply_pin_layer M9

# Placement
set place_density 0.60

# Scan
set sync_first_stage *_sync.stage1*
set scan_chains 8
set scan_first_chain 32
set pclk_chain 39

# Routing
set signal_layers M1-M7
