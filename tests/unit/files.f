rtl/mcr_pkg.sv
rtl/mcr_popcount.sv
rtl/mcr_tbank_mem.sv
rtl/mcr_table_group.sv
rtl/mcr_table.sv
rtl/mcr_ingress.sv
rtl/mcr_decoder.sv
rtl/mcr_issue.sv
rtl/mcr_rsp_fifo.sv
rtl/mcr_top_regs.sv
rtl/mcr_copy_count.sv
rtl/mcr_top.sv
sim/fakeram7_256x256.v
tests/unit/stub/mcr_slice.sv
tests/unit/mcr_top_unit_tb.sv
