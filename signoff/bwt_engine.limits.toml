kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# throughput: 4 KB tie-free block, descriptor accepted to completion sent
[[goal]]
figure = "bench_cycles"
max = 12900

# tie refetch latency, worst bank without conflict, over every run that prints it
[[goal]]
figure = "bench_max_refetch_cycles"
max = 6

# outline frozen with the RTL: 283.122 x 188.73 um (5,243 sites by 699 rows), 1.5 : 1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53434
