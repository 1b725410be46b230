`verilator_config

// Kit cell models, which carry a timescale and specify blocks
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN
lint_off -rule TIMESCALEMOD

// Shared package, whose top-level entries the slice does not read
lint_off -rule UNUSEDPARAM -file "*/mcr_pkg.sv"

// A register write only clears a counter, so its data is not read
lint_off -rule UNUSEDSIGNAL -file "*/mcr_slice.sv" -match "*'reg_wdata'*"
