# DECODER
rtl/mcr_decoder.sv	head_data[58:56] > TARGET_LAST	head_data[58:56] >= TARGET_LAST	void_from_target_4
rtl/mcr_decoder.sv	head_data[58:56] > TARGET_LAST	head_data[58:56] < TARGET_LAST	void_below_target_4
rtl/mcr_decoder.sv	head_data[58:56] > TARGET_LAST	head_data[57:55] > TARGET_LAST	void_target_field_low
rtl/mcr_decoder.sv	is_reg_write && head_data	head_data	void_not_gated
rtl/mcr_decoder.sv	is_reg_write && head_data	head_sop && head_data	void_any_opcode
rtl/mcr_decoder.sv	is_reg_write && head_data	is_reg_read && head_data	void_read
rtl/mcr_decoder.sv	(pop && (is_unknown || is_void_write))	(pop && is_unknown)	void_not_dropped
rtl/mcr_decoder.sv	(is_unknown || is_void_write)	(is_unknown && is_void_write)	void_and_unknown
rtl/mcr_decoder.sv	(pop && (is_unknown || is_void_write))	(pop && is_unknown || is_void_write)	void_not_popped

# PACKAGE
rtl/mcr_pkg.sv	TARGET_LAST = 3'd4;	TARGET_LAST = 3'd5;	target_last_5
rtl/mcr_pkg.sv	TARGET_LAST = 3'd4;	TARGET_LAST = 3'd3;	target_last_3
rtl/mcr_pkg.sv	TOP_REVISION = 1;	TOP_REVISION = 0;	top_revision_0
rtl/mcr_pkg.sv	TOP_REVISION = 1;	TOP_REVISION = 2;	top_revision_2
rtl/mcr_pkg.sv	SLICE_REVISION = 1;	SLICE_REVISION = 0;	slice_revision_0
rtl/mcr_pkg.sv	SLICE_REVISION = 1;	SLICE_REVISION = 2;	slice_revision_2

# CONFIG
rtl/mcr_slice_regs.sv	{8'(SLICE_REVISION), 8'(EGRESS_LATENCY),	{8'd0, 8'(EGRESS_LATENCY),	slice_config_without_revision
rtl/mcr_slice_regs.sv	{8'(SLICE_REVISION), 8'(EGRESS_LATENCY),	{8'(EGRESS_LATENCY), 8'(SLICE_REVISION),	slice_revision_in_bits_23_16
rtl/mcr_slice_regs.sv	8'(SLICE_REVISION)	4'(SLICE_REVISION), 4'd0	slice_revision_in_bits_31_28
rtl/mcr_top_regs.sv	{8'(TOP_REVISION), 8'd0,	{8'd0, 8'd0,	top_config_without_revision
rtl/mcr_top_regs.sv	{8'(TOP_REVISION), 8'd0,	{8'd0, 8'(TOP_REVISION),	top_revision_in_bits_23_16
rtl/mcr_top_regs.sv	{8'(TOP_REVISION), 8'd0,	{8'(TOP_REVISION), 8'(EGRESS_LATENCY),	top_config_with_latency
