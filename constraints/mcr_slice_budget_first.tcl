# EGRESS EDGE
set budget(egress_input) 0.75           ;# of the period
set budget(egress_output) 0.75

# BAND EDGE
set budget(band_input) 0.40
set budget(band_output) 0.40

# HOLD ALLOWANCE
# Part of the slice's clock spine is wire, which the top's cell-built offset
# does not follow at FF, so slice registers can capture up to 20 ps after the
# top's. Every data input must hold against a change that early.
set budget(input_hold_ps) -20
