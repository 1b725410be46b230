# SECOND BUDGET SET
# Set once from flat timing of both routed levels on the build of commit
# fa8f1d7's flow, the first hardening with the egress strips trimmed. Each
# share is the largest time used outside the slice at any of its pins of the
# group, in the four instances, at SS and FF, in both modes, counted from the
# mean clock arrival at the slice's registers (make flat-timing). The plan's
# section Slice budgets gives the derivation as a table.

# EGRESS EDGE
# The top's egress ports have 65% of the cycle, so the strip between a top
# pin and a slice pin gets the difference between these and 65%, and the
# slice the rest: 10% and 25% on inputs, 12% and 23% on outputs.
set budget(egress_input) 0.75           ;# measured 74.5%, 0.5% (4 ps) to spare
set budget(egress_output) 0.77          ;# measured 76.5%, 0.5% (5 ps) to spare

# BAND EDGE
# The job map and descriptors come from the table's registers in the middle
# of the band, up to 280 um from a slice pin, not from a register beside it.
set budget(band_input) 0.60             ;# measured 58.1% (job_map), 1.9% (17 ps) to spare
set budget(band_output) 0.50            ;# measured 48.2% (job_credit), 1.8% (16 ps) to spare

# SCAN PORTS
# scan_in is used in shift alone, where the top's own scan_in budget (45%)
# and its path to slice 0 took 49.9% of the 10 ns. In func it reaches no
# flop, and keeps the first set's 40% so that the RTL's wire from scan_in to
# scan_out, which stands until the chains are stitched, fits the cycle with
# scan_out's 46%.
set budget(scan_input_func) 0.40
set budget(scan_input_shift) 0.55       ;# measured 49.9%, 5.1% (510 ps) to spare
set budget(scan_output) 0.46            ;# measured 43.9% in func, 2.1% (19 ps) to spare

# HOLD ALLOWANCE
# The earliest change measured at a slice input came 12.2 ps before the
# slice's mean clock at FF (an egress request input); the band side's
# earliest came 24.4 ps after it. The allowance stays at 20 ps, 7.8 ps beyond
# the measured one.
set budget(input_hold_ps) -20
