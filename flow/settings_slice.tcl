# CELLS
# Same bar as synthesis: no flop without a scan twin, no fractional drives.
set dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set tap_master TAPCELL_ASAP7_75t_L

# FLOORPLAN
set die_width 335.0
set core_margin 1.08
set target_utilization 0.62
# Taps and repair buffers on top of the scan netlist's cell area, as measured
# after placement at 4, 5 and 6 lanes (1.05 to 1.08). The clock tree is not
# in it yet.
set layout_growth 1.07
set macro_halo 2.0
# Rows between the macro column and the band edge, at the least.
set band_channel 2.16
# Rows beside each queue macro for its bank's logic, with the banks closed up
# at the two ends; 0 gives each bank an eighth of the width.
set bank_logic_width 0
set queue_macro fakeregfile_128x64
set pin_layer M5
# Strip under the egress pins that holds the egress registers.
set edge_register_depth 2.16

# TAPS
# Taps stand at twice this pitch in each row, staggered by one pitch between
# rows, so every well sees one at least every 25 um.
set tap_distance 25

# POWER GRID
set strap_pitch 5.4
set bank_strap_pitch 1.08

# PLACEMENT
set top_routing_layer M6
set place_density 0.68
set scan_chains 8
set scan_tail {port scan_out}
