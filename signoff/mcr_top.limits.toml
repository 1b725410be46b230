kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "job_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "cnt_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "egr*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 8.0

[[goal]]
figure = "bench_copy_rate"
min = 8.0

[[goal]]
figure = "die_area_um2"
max = 233000.0
