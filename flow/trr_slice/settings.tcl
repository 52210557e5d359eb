# Slice settings

# Floorplan
# The slice width follows from its area and the top's 2:1 die, whose frame is given here.
set utilization 0.52
set top_slices 4
set top_channel 12.0
set top_margin 5.5
set top_south_strip 5.0
set top_spine 56.0
set bank_orientation {0 MY 1 R0}
set macro_halo 1.0
set bank_gap 0.48
set buffer_strip 4.0
set param_buffer_height 24.0
set param_buffer_cells {u_param_buffer.g_capture* u_param_buffer.joined* u_param_buffer.rsp_* u_param_buffer.read_* u_param_buffer.u_request*}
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

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew 30
set bare_gate_registers 10

# Timing repair
# The hold margin covers the few picoseconds that flat timing of the whole block reads worse than the slice alone.
set setup_margin 15
set hold_margin 10
set routed_setup_margin 0
set routed_hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing capacity
# Signals stay off M1, whose pins fill it, so the router works on M2 to M5.
set route_layers M2-M5
# A fifth of each layer is held back, so that detailed routing finds room at the pins.
set routing_adjustment 0.20

# Fill
# Fillers come in both flavours, so each gap takes the implant of the cells beside it.
set filler_cells {}
foreach flavour {L SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${kind}_ASAP7_75t_$flavour
  }
}
