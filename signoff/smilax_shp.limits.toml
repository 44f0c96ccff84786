# Smilax-SHP top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# 3% per rail shared between the levels: 2.0% at the top, 1.0% inside the slice
ir_drop_pct = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# queue manager streams
[[timing.port]]
name = "qm*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register port, on ctl_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 6.0

# four slices at two packet events every three cycles each
[[goal]]
figure = "bench_mpps"
min = 2380.8

# departure event at the top's input to the next eligible grant at its output
[[goal]]
figure = "bench_grant_latency_cycles"
max = 8

# outline at RTL freeze: 725.220 x 362.610 um, twice as wide as tall, with the
# north-east notch
[[goal]]
figure = "die_area_um2"
max = 263000
