include = "signoff/shaper_slice.limits.toml"
design = "designs/shaper_slice.json"

[files]
synth = "build/shaper_slice/results/asap7/shaper_slice/base/1_2_yosys.v"
odb = "build/shaper_slice/results/asap7/shaper_slice/base/6_final.odb"
gds = "build/shaper_slice/results/asap7/shaper_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/shaper_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/shaper_slice.sdc"]
vars = { MODE = "shift" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

# Synthesis widens the reservation counters' memory by four, so the netlist
# holds store.reserved[0] and [1] as 12-bit words. Its store.reserved[1][2:0]
# is bank 4's count and would be paired by name with the RTL's bank 1.
[[retimed]]
registers = ["store.reserved*"]
reason = "synthesis packs the eight 3-bit counters into two 12-bit words, four banks a word, so the flops' names no longer match the RTL's words"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.sync"]
reason = "core_rst_n is asynchronous and reaches only the asynchronous clear of the two reset_sync flops, which release on the second core_clk edge"

# slice port budget: every port faces a top flop beside the slice. The
# common budget is derived in the slice SDC, and the rebudget from flat
# timing sets each data bit in flow/sdc/shaper_slice_budget.tcl; the
# shortest input budget there is 250 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [-0.03, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan_mode is a slice pin for the top's test control and has no load inside
# the slice, since the slice has no clock gate or reset bypass.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no clock gate or reset bypass for scan_mode to control; the pin keeps the partition's ports equal to the plan's"
