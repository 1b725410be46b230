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
set egress_buffer BUFx4_ASAP7_75t_SL
# Strip along the west and east edges that holds the port registers.
set edge_register_depth 10.0
# The scan flops leave the floorplan's register strips, which then stay
# empty and closed to other cells. Held, the west and east strips moved the
# top's registers that face the slices, and flat timing read the slices'
# band and scan outputs up to 198 ps over their budgets.
set scan_swap_keeps_regions 0

# TAPS
set tap_distance 25

# POWER GRID
set strap_pitch 5.4
set table_strap_pitch 1.08

# ROUTING
# M1 carries the cell pins and rails, so signals start on M2.
set min_routing_layer M2
set max_routing_layer M7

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
set spare_fast_units {}
set spare_fast_vt SL
# Grid step in x and y, and the clear distance kept from unit clusters, in um.
set spare_grid {120 112 40}
# How far from its site, in um, a cluster may stand.
set spare_reach 20

# PLACEMENT
set place_density 0.55
set place_routability 0
set scan_chains 8
# Each chain runs through chain k of the four slices, as the RTL joins them,
# and then through the top's own flops to scan_out. Slice 0's scan_in then
# keeps its RTL net, which the sign-off command compares at the block's pins.
set scan_head {pin {u_slice3 scan_out}}
set scan_tail {port scan_out}

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_max_slew 60
set clock_leaf_size 64
set clock_buffer_distance 100
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set early_clock_pins {fakeram7_256x256 clk}
set clock_leads {fakeram7_256x256 100}
set early_registers {}
# The slices' clock pins stay on the register tree, which leads them by the
# slices' insertion delay from their timing view. The trunk that they then
# share with the top's registers is common to both ends of every path between
# the levels, so its variation drops out of those paths.
set block_clock_masters {mcr_slice}
set block_clock_pins {mcr_slice clk}
# Pads in front of each slice pin, as the range to move it. The tree waits
# for them, so each one delays the top's registers too: with four the
# registers came 35 ps later than with three.
set block_clock_pads 3
# The slices' registers against the top's at SS once the tree is built,
# below the ECO stage's window by about what routing adds to the offset
# (runs/check_derate.rst).
set cts_block_offset {-24 -14}
set setup_margin 0
set hold_margin 10
# The layout tool's repair also buffers nets into and over hardened blocks
# against crosstalk, which no limit asks for. At the top it found 6,777 long
# wires at global route and put 6,161 buffers on 5,364 nets, and strings of
# them took the slices' band and scan ports past their budgets in flat
# timing. The top repairs by its limits and its timing alone.
set crosstalk_cures 0

# ROUTE
set min_clock_routing_layer M4
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
# Time for a second detailed route where the first leaves markers.
set route_extra_seconds 900
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# Clock tree inputs over this slew at SS get a repeater; the constraints'
# limit on clock paths is 80 ps.
set eco_clock_slew 70
set eco_clock_repeater BUFx6f_ASAP7_75t_SL
set eco_buffers {}
set eco_swaps {}
# The slices' registers are brought into this window against the top's at
# SS. Late slices help the egress inputs' setup at SS and the egress outputs'
# hold at FF, and early ones the egress outputs' setup and the inputs' hold
# allowance at SS. The stage counts the insertion that the slice's abstract
# measured without a clock driver, which flat timing reads 2 to 6 ps longer
# in place, so the window sits about that much below the offsets that flat
# timing met all budgets at.
set eco_block_offset {-6 3}
# Pad cells for that, each of which is tried. The RVT cells add slower
# steps to the SLVT ones.
set block_pad_sizes {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
}
set eco_repair 1
# The top keeps repair's own balance of area against slack.
set eco_repair_area_weight 0
set eco_setup_margin 0
set eco_repair_design 1
# Rounds of slew repair on the routed and extracted wires.
set eco_slew_rounds 2
set eco_port_buffer BUFx2_ASAP7_75t_R
# Buffers for each endpoint that timing repair leaves within the target of
# a hold miss, while the endpoint's setup slack at SS is at least the room.
set eco_hold_buffer BUFx2_ASAP7_75t_SL
set eco_hold_setup_room 17
set eco_hold_target 5
set eco_hold_limit 1
# The egress strips between the slices and the ports go to SLVT first.
set eco_hold_chains {egress_buffer_*/A u_slice*/egr_req_*}
# The egress strips' hold buffers that the routed database no longer needs
# are taken out while 8 ps of hold at FF stay, twice the 4 ps by which
# sign-off's extraction read hold worse than ours, and 2 ps are kept for the
# wire that a removed buffer leaves its driver.
set eco_trim_chains {egr*_desc* egr*_nonempty* u_slice*/egr_req_*}
set eco_trim_target 8
set eco_trim_step 2
# A hold buffer at a slice input also stays where its removal would leave
# less than this margin beyond the hold allowance of the slice's budget set,
# at SS or FF.
set eco_block_budget constraints/mcr_slice_budget_second.tcl
set eco_trim_allowance_margin 3
# Block pins whose top side uses more than its share of the cycle, less
# the margin of its group, are repaired against that share. Flat timing
# reads the slices' insertion 2 to 6 ps longer in place than the stage
# counts it, and the repaired nets are routed after it. The scan outputs'
# nets run the die's length, where the routed wires came 14 to 25 ps slower
# than the repair's estimate (runs/check_derate.rst).
set eco_budget_margins {egress_in 8 egress_out 8 band_in 8 band_out 8 scan 30}
