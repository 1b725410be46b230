rtl/mcr_pkg.sv
rtl/mcr_icg.sv
rtl/mcr_lot.sv
rtl/mcr_peel_lane.sv
rtl/mcr_job_fifo.sv
rtl/mcr_dispatch.sv
rtl/mcr_xbar.sv
rtl/mcr_xbar_ends.sv
rtl/mcr_stage_fifo.sv
rtl/mcr_qbank_mem.sv
rtl/mcr_qbank.sv
rtl/mcr_counter48.sv
rtl/mcr_slice_regs.sv
rtl/mcr_slice.sv
sim/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/mcr_slice_unit_tb.sv
