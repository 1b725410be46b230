rtl/mcr_lot.sv
tests/unit/mcr_lot_tb.sv
