include = "signoff/mcr_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The routed slice's abstract, layout and timing views.
[[macro]]
name = "mcr_slice"
lef = "build/slice/mcr_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/mcr_slice_ss.lib", typical = "build/slice/mcr_slice_tt.lib", fast = "build/slice/mcr_slice_ff.lib" }

# rst_n, clk and the scan ports; the locked entries bind the stream, count and egress ports
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
