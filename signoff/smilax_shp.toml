include = "signoff/smilax_shp.limits.toml"
design = "designs/smilax_shp.json"

[files]
synth = "build/smilax_shp/results/asap7/smilax_shp/base/1_2_yosys.v"
odb = "build/smilax_shp/results/asap7/smilax_shp/base/6_final.odb"
gds = "build/smilax_shp/results/asap7/smilax_shp/base/6_final.gds"

# the hardened slice, placed four times
[[macro]]
name = "shaper_slice"
lef = "build/shaper_slice/abstract/shaper_slice.lef"
gds = "build/shaper_slice/results/asap7/shaper_slice/base/6_final.gds"
lib = { slow = "build/shaper_slice/abstract/shaper_slice_slow.lib", typical = "build/shaper_slice/abstract/shaper_slice_typical.lib", fast = "build/shaper_slice/abstract/shaper_slice_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/smilax_shp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/smilax_shp.sdc"]
vars = { MODE = "shift" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous and enter only their two-flop reset synchronizers"

# ports that the specification does not budget: scan, resets and clocks
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# unused state codes: every state register is written only with its named codes
[[coverage.exclude]]
module = "csr_block"
text = ["default: begin"]
reason = "the two-bit state holds three named codes and no input leads to the fourth"

[[coverage.exclude]]
module = "ctl_bridge"
text = ["default: begin"]
reason = "the two-bit ctl_state holds three named codes and no input leads to the fourth"

[[coverage.exclude]]
module = "update_dispatch"
text = ["default: begin"]
reason = "the two-bit state holds three named codes and no input leads to the fourth"

[[coverage.exclude]]
module = "rate_engine"
text = ["default: begin"]
reason = "the four-bit state holds nine named codes and no input leads to the other seven"

# The fastest code {0, 1} is for q < 512, that is eff above 914 Gb/s. The
# ceiling field is 26 bits, so eff is at most 67,108,863 kb/s and q at least
# 6,975.
[[coverage.exclude]]
module = "rate_engine"
text = ["if (dividend[38:9] == 30'd0) begin"]
reason = "eff never exceeds the 26-bit ceiling (67,108,863 kb/s), so q is at least 6,975 and never below 512"

# In shift the synchronizer flops are scan flops, shifted through their scan
# muxes, and the tester holds the resets inactive for the whole test.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive during shift, and the synchronizer flops shift through their scan muxes like every other scan flop"
