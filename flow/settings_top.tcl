# CELLS
set dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set tap_master TAPCELL_ASAP7_75t_L

# FLOORPLAN
set core_margin 1.08
set slice_master mcr_slice
set table_macro fakeram7_256x256
# Between the two slices of a half.
set slice_gap 10.0
# Top rows between a slice's egress edge and the die edge, for the port buffers.
set egress_strip 5.4
# A pair's 1,046 pins on M4 face each other across this channel.
set pair_channel 16.0
set macro_halo 2.0
set edge_pin_layer M4
set egress_pin_layer M5
set egress_buffer BUFx4_ASAP7_75t_L
# Strip along the west and east edges that holds the port registers.
set edge_register_depth 10.0

# TAPS
set tap_distance 25

# POWER GRID
set strap_pitch 5.4
set table_strap_pitch 1.08

# ROUTING
# M1 carries the cell pins and rails, so signals start on M2.
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.55
set scan_chains 8
set scan_tail {pin {u_slice0 scan_in}}
