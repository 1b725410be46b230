include = "signoff/mcr_slice.limits.toml"
name = "mcr_slice"
design = "build/eco/mcr_slice.json"
patience = 2

[files]
synth = "build/eco/slice/synth.v"
def = "build/eco/slice/final.def"
gds = "build/eco/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The top's table macro, for the bench in which the slice is tested where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# The slice's second budgets, as constraints/mcr_slice_budget_second.tcl sets them
[[timing.port]]
name = "egr_*"
input_pct = [0, 75]
output_pct = [0, 77]

[[timing.port]]
name = "job_*"
input_pct = [0, 60]
output_pct = [0, 50]

[[timing.port]]
name = "reg_*"
input_pct = [0, 60]
output_pct = [0, 50]

[[timing.port]]
name = "rst_n"
input_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 55]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 46]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "a register write to a slice only clears the counter it names, whatever its data, so the slice reads no write data"

# Release 1.2 is release 1.1's routed layout changed in metal alone. Every
# pin that the change rewires takes a new V1 cut, and its enclosure counts as
# a change of M1, so M1 is not among the kept layers, although no M1 wire is
# drawn. The changed nets are routed on the signal layers. M7 to M9, where
# the top routes over the slice, are kept.
[frozen]
start = "build/slice/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M7", "M8", "M9"]
