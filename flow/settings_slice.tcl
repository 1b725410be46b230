# CELLS
# Same bar as synthesis: no flop without a scan twin, no fractional drives.
set dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set tap_master TAPCELL_ASAP7_75t_L

# FLOORPLAN
set die_width 335.0
set die_area_limit 14500.0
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
# at the two ends and the middle left to the lanes; 0 gives each bank an
# eighth of the width, which left the lanes' nets crossing the inner macros.
set bank_logic_width 12.0
set queue_macro fakeregfile_128x64
set pin_layer M5
# Strip under the egress pins that holds the egress registers.
set edge_register_depth 2.16
# The scan flops keep the floorplan's register strips.
set scan_swap_keeps_regions 1
# Strip over the band pins for the job and register ports, and how far it
# reaches past the outer pins, in um.
set band_register_depth 3.24
set band_register_margin 10.0

# TAPS
# Taps stand at twice this pitch in each row, staggered by one pitch between
# rows, so every well sees one at least every 25 um.
set tap_distance 25

# POWER GRID
set strap_pitch 5.4
set bank_strap_pitch 1.08

# ROUTING
# M1 carries the cell pins and rails, so signals start on M2.
set min_routing_layer M2
set max_routing_layer M6

# SPARES
# Clusters for changes in metal alone, fixed before global placement. Every
# name starts with the prefix, so that later stages and checks can find them.
set spare_prefix spare_
set spare_vt R
set spare_clock clk
set spare_cells {
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  inv INVx1 2
  inv_strong INVx3 1
  buf BUFx2 1
  buf_strong BUFx4 1
  xor2 XOR2x1 1
  mux AO22x1 1
  flop SDFHx1 2
}
# The lanes' peel loop and the crossbar's grants set the period and are
# mostly SLVT, where an RVT gate costs about 16 ps more at SS.
set spare_fast_units {lane* xbar}
set spare_fast_vt SL
# Grid step in x and y, and the clear distance kept from unit clusters, in um.
set spare_grid {30 13 18}
# How far from its site, in um, a cluster may stand.
set spare_reach 20

# PLACEMENT
set place_density 0.68
set place_routability 1
set scan_chains 8
set scan_head {port scan_in}
set scan_tail {port scan_out}

# CLOCK TREE
# SLVT buffers with leaves of up to 64 sinks keep the tree to six levels.
# The slew aim leaves 20 ps of the 80 ps limit to the routed wires, which
# took 70 ps aims to 89 ps behind the clock gates.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_max_slew 60
set clock_leaf_size 64
set clock_buffer_distance 100
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set early_clock_pins {fakeregfile_128x64 {rclk wclk}}
# Macro clock pins lead the registers by this much at SS, about 15 ps at FF.
# A lead of 100 ps had the registers padded 66 ps behind the macros' branch,
# which cannot reach the macros at the slice's ends in much under 170 ps at
# SS, while the macro inputs held by 28 ps or more at FF. With 30 ps the
# registers need no pads, and hold repair buffers the macro inputs that the
# smaller lead leaves short (runs/slice_clock_lead.rst).
set clock_leads {fakeregfile_128x64 30}
# The egress request registers take their pins straight in, and their hold
# buffers must fit between the input budget and the hold allowance. Clocked
# 20 ps early at SS, they need about 25 ps less hold at FF for 20 ps less
# setup at SS, and stay within the 30 ps that port registers may stray from
# the mean.
set early_registers {request {g_bank*.u_bank.request_*} 20}
set block_clock_masters {}
set setup_margin 0
set hold_margin 10
set cts_block_offset {}
# The repair's crosstalk cures find no net to buffer in the slice, and stay
# as the layout tool sets them.
set crosstalk_cures 1

# ROUTE
set min_clock_routing_layer M4
# M2 and M3 carry most pin access, so they are held back more in the
# global route's estimate.
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2}
# Time for a second detailed route where the first leaves markers.
set route_extra_seconds 900
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# Clock tree inputs over this slew at SS get a repeater; the constraints'
# limit on clock paths is 80 ps.
set eco_clock_slew 70
set eco_clock_repeater BUFx6f_ASAP7_75t_SL
# Pins that get a buffer of the given cell ahead of them, and whether timing
# repair and design repair (slew, capacitance, fanout) run on the routed
# database.
set eco_buffers {}
# The egress request registers take SLVT flops, whose setup at SS is 10 ps
# shorter for 1 ps more hold at FF, which widens their hold buffers' window.
# The egress output registers take SLVT x2 flops: with the spares in the
# register tree, the strips' leaves came 27 ps after the mean and the outputs
# missed their 23% by up to 7.7 ps with the LVT x1 flops.
set eco_swaps {
  {g_bank*.u_bank.request_*} SDFHx1_ASAP7_75t_SL
  {g_bank*.u_bank.egr_nonempty*} SDFHx2_ASAP7_75t_SL
  {g_bank*.u_bank.egr_desc_valid*} SDFHx2_ASAP7_75t_SL
}
set eco_block_offset {}
set eco_repair 1
# The routed slice missed setup by a few ps where repair judged the area
# that a larger step takes not worth it, so the last repair may spend more.
set eco_repair_area_weight 20
# Flat timing reads paths inside the slice 4 to 6 ps worse than the slice
# alone, so its last repair aims past zero.
set eco_setup_margin 8
set eco_repair_design 1
# Rounds of slew repair on the routed and extracted wires.
set eco_slew_rounds 2
set eco_port_buffer BUFx2_ASAP7_75t_R
# Buffers for each endpoint that timing repair leaves within the target of
# a hold miss, while the endpoint's setup slack at SS is at least the room.
set eco_hold_buffer BUFx2_ASAP7_75t_SL
set eco_hold_setup_room 17
set eco_hold_target 5
set eco_hold_limit 4
# The request registers' input chains go to SLVT first.
set eco_hold_chains {g_bank*.u_bank.request_*}
set eco_trim_chains {}
