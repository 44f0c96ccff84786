# ECO 1 as a layout ECO on the routed top of release 1.1, as it ran at
# commit 8e7a14b (release 1.2). Since the policy table clear is part of the
# RTL, this configuration and the stage in eco/ are no longer part of the
# build; they run at that commit.
include = "signoff/smilax_shp.limits.toml"
design = "designs/smilax_shp_eco1.json"

# The released top with ECO 1 (the policy table clear) made on its routed
# database. Equivalence is against a synthesis of the patched RTL with the
# flow's settings.
[files]
synth = "build/eco1/synth/1_2_yosys.v"
odb = "build/eco1/results/asap7/smilax_shp/base/6_final.odb"
gds = "build/eco1/results/asap7/smilax_shp/base/6_final.gds"

# The released top's layout stays: pins, their order, the outline and every
# placed cell. The clear's logic and the repair around it are new cells.
[frozen]
start = "build/smilax_shp/results/asap7/smilax_shp/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# The clear takes 2,048 core_clk cycles. The bench measures from the
# command's acknowledge to the acknowledge of the first STATUS read that
# shows it ended, which adds the handshake's return (up to about 22 cycles)
# and the polling interval (about 36), so up to 2,106 cycles stand for it.
[[goal]]
figure = "bench_clear_cycles"
min = 2026
max = 2106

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

# resets
# At this level the slices are abstracts, so the check ends at their pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_slice[*].u_slice.core_rst_n"]
reason = "each slice takes the raw core_rst_n into its own reset_sync, whose chain the slice's own crossings check verifies, and nothing else in the slice reads the pin"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
to = ["u_core_reset.sync", "u_ctl_reset.sync"]
reason = "both resets are asynchronous and reach only the asynchronous clear of their own two reset_sync flops, which release on the second edge of their clock"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_bridge.request"]
to = ["u_ctl_bridge.u_request_sync.stages"]
reason = "the request level of the four-phase handshake is a ctl_clk flop and enters the core domain only through the two-flop bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_bridge.acknowledge"]
to = ["u_ctl_bridge.u_acknowledge_sync.stages"]
reason = "the acknowledge level is a core_clk flop and enters the ctl domain only through the two-flop bit_sync"

# reset state of each side
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_bridge.core_down"]
to = ["u_ctl_bridge.u_core_down_sync.stages"]
reason = "core_down is a core_clk flop that stays high through the core reset and four cycles after it, at least 20 core cycles (22.4 ns, more than five ctl_clk periods), and enters the ctl domain only through the two-flop bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_reset.sync[1]"]
to = ["u_ctl_bridge.u_ctl_down_sync.stages"]
reason = "the synchronized ctl_rst comes straight from the second reset_sync flop, lasts at least 8 ctl_clk cycles (about 28 core cycles), and enters the core domain only through the two-flop bit_sync"

# held request and response
[[crossing]]
scheme = "qualified"
from = ["u_ctl_bridge.hold_write", "u_ctl_bridge.hold_address", "u_ctl_bridge.hold_wdata"]
to = ["u_ctl_bridge.access_write", "u_ctl_bridge.access_address", "u_ctl_bridge.access_wdata"]
reason = "the hold registers load three ctl_clk cycles (12 ns) before the request level rises and, with no reset on them, stay put until the ctl side has seen the acknowledge return to 0, so the core side takes them on start, which needs the synchronized request, while they are stable"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_bridge.response_rdata", "u_ctl_bridge.response_error"]
to = ["u_ctl_bridge.reg_rdata", "u_ctl_bridge.err_flag"]
reason = "the response registers load at the core edge that raises the acknowledge and stay put while it is high, so the ctl side takes them on the synchronized acknowledge, at least two ctl_clk cycles (8 ns) later"

# scan chain inputs of the slices
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "inside each slice a scan_in bit reaches only the scan input of its chain's first flop, and scan_en, held at 0 in func, keeps that flop on its functional input. The slice is an abstract here, so the check cannot see the scan mux"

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
