# Smilax-SHP shaper slice, the hardened partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the first estimate of 24,000 cells. The corrected estimate is about
# 66,000 (the plan, Macros and sizes), which the sign-off bar of 1.5 times
# this setting still holds.
cells = 48000

[limits]
# 3% per rail shared between the levels: 1.0% inside the slice, 2.0% at the top
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

# two packet events every three cycles at 892.8 MHz
[[goal]]
figure = "bench_mpps"
min = 595.2

# outline at RTL freeze: 194.400 x 155.520 um, 1.25:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30240
