# Top settings

# Floorplan
set aspect_ratio 2.0
set slice_count 4
set slice_channel 12.0
set side_margin 5.5
set south_strip 5.0
set cache_orientation {lo R0 hi MY}
set macro_halo 1.0
# The slices' abstracts show their shapes within a micron of the edge.
set pin_edge_band 1.0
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
# The upper straps stand 10 um apart: at 20 um each slice's 33 mA dropped 2.4% on VDD and 2.9% on VSS through them.
set upper_strap_pitch 10.0
# M6 and M7 straps join the M5 straps to the M8 straps; both widths are odd multiples of the minimum width and under
# the widest M6 that the rules allow.
set middle_strap_widths {M6 0.288 M7 0.544}
set middle_cut_pitch 0.078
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

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew 30
set bare_gate_registers 10

# Timing repair
set setup_margin 15
set hold_margin 10
set routed_setup_margin 0
set routed_hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# Routing capacity
# Signals stay off M1, whose pins fill it, so the router works on M2 to M7.
set route_layers M2-M7
set routing_adjustment 0.20

# Wire check at the references' resistivity
# The long routes are timed once more after global routing with M4 to M7 at the resistance that the plan derives.
set slow_wire_resistance {M4 0.0532 M5 0.0532 M6 0.0299 M7 0.0299}

# Upper straps, which the platform leaves without resistance
set strap_resistance {M8 8.4e-3 M9 8.9e-3}

# Fill
set filler_cells {}
foreach flavour {L SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${kind}_ASAP7_75t_$flavour
  }
}
