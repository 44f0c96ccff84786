First full sign-off runs
========================

Slice
-----

Run: ``signoff run signoff/shaper_slice.toml -j 6 --record`` on the routed
slice of slice_route_second.rst (RTL d32d5a5) with the configuration of
commit 92fea58, 38 minutes. The verdict was
SIGNOFF FAIL. Most of the failed checks failed only because the open-items
list still held their rows from before routing ("nothing fails under the
pending row"), so they passed on the layout: gatesim, size, equiv,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions, goals and record. Those
rows were removed. The checks that failed on the design are these.

============ =================================================================
Check        Tool's line, shortened
============ =================================================================
slack        setup/func/SS: -0.10746 ns, store.bank[2].unit.forward[0] to
             timing_wheel.grant_late, 153 of 15079 endpoints miss, by 1.227 ns
electrical   slew/func/SS: 12 pins over, worst 0.3304 ns (at most 0.32); 3 at
             TT and 3 at FF
rtl          941 of 7196 registers' next states differ from the RTL
             (events.count, events.queue, store.reserved, ...) and 10 of 772
             macro inputs (store.bank[1] addr_in, ce_in, we_in)
mutants      22 of 30 caught (at least 26)
structure    scan_mode is an unread input, not listed under [[allow]]
crossings    in shift, core_rst_n reaches core_reset.sync with no
             [[crossing]] entry for that mode
============ =================================================================

The last two are configuration. The slice has no load on ``scan_mode``,
since it has no clock gate or reset bypass, and in shift the synchronizer
flops shift through their scan muxes. Both are now listed with their reasons
in signoff/shaper_slice.toml and have not been run again.

The rtl failure is not understood yet. The same final netlist passes equiv
against the synthesized netlist and every bench run in gatesim, so the
mismatch lies between the synthesized netlist and the RTL as the check reads
it. The unmatched points (rtl/points.txt) are the event input queue and its
count, the session store's reserved flags and bank 1's address pins, which
suggests that one construct in event_in or session_store is read
differently by the two front ends.

=================== ============================
Figure              Value
=================== ============================
die_area_um2        30,233 (194.400 x 155.520 um)
Cells (placed)      83,096, 58,402 of them logic
Utilisation         58.7% of the core
Setup slack, SS     -107.5 ps (func), +1,113 ps (shift)
Hold slack, FF      +13.5 ps (both modes)
Clock latency, SS   293.7 ps, skew 28.0 ps, port skew 19.3 ps
IR drop             0.63% (4.4 mV)
Power               95.2 mW, 72.6 mW of it in the SRAMs
DRC, LVS            0 violations, LVS clean (no device extraction)
=================== ============================

Note that the clock latency that sign-off reads at SS, 293.7 ps, is well
above the 162.6 ps mean arrival that the session writing the slice's routed
timing views printed. Part of the gap is the BUFx2 driver on ``core_clk``,
which the slice's own SDC sets and the views leave out on purpose. The rest
is not explained yet, and flat timing has to show how far the slices'
clocks really are from the top's registers.

Top
---

Run: ``signoff run signoff/smilax_shp.toml -j 8 --record`` on the routed top
of top_route_first.rst with the routed slice's views, at commit e1f9180's
configuration, 63 minutes, most of it in drc. The verdict was SIGNOFF FAIL.
As at the slice, many checks failed only on their old
open-item rows and passed on the layout: antenna, structure, placement,
parasitics, grid, constrained, sdc, corners and power. The checks that
failed on the design are these.

============ =================================================================
Check        Tool's line, shortened
============ =================================================================
gatesim      every run, from every random start: "Assertion failed in
             ...u_slice.timing_wheel: bitmap bit of the slot in service is
             set" (wheel.sv:1095)
equiv, rtl   u_policy_table.g_macro[0].u_sram.u_macro/clk differs; rtl also
             leaves u_rate_engine.dividend[38] undecided
slack        setup/func/SS -34.1 ps (link_valid to link_data, 3 endpoints);
             hold/func/FF -3.5 ps (5 endpoints); setup/shift/SS -885 ps
             (scan_en to u_ctl_bridge.reg_rdata[16]/SE, 92 endpoints)
clocks       port_skew/func/SS 89.3 ps (at most 56), 4 of 296 port registers;
             clock slew 87.4 ps at TT on one ctl_clk synchronizer (at most 60)
electrical   60 pins over the 320 ps slew limit at SS, worst 648 ps
exceptions   set_max_delay at flow/sdc/smilax_shp.sdc:144 matches no path
crossings    209 crossings with no [[crossing]] entry in func, 177 in shift;
             core_rst_n reaches the slices' pins, which are no flip-flops
macros       12 differences from the LEF that the layout was made with
routing, lvs 7 shorts between VDD or VSS and queue manager pins on M5 at
             y = 181.0 um; two signal shorts in the core_clk tree
ir           drop/VDD 4.46%, drop/VSS 4.31% (at most 2), inside slices 2, 3
drc          16 violations: 'M5 may not bend' at (650.62, 181.19) and 4
             more, one M6 bend at (156.71, 170.19), 10 of 'Min. vertical
             spacing between M6 : 32nm' from (179.60, 170.18)
mutants      control: 11 of 20 caught (at least 14)
levels       the slice's own run is no PASS
============ =================================================================

The gatesim failure is the slice's own RTL assertion. At the top the slices
are simulated as RTL, from random starts, and the assertion is checked
whenever the synchronized reset is low, which a random start can give
before reset has acted. The equiv failure was a flow bug: the tree script
hung each SRAM clock pin on the nearest register leaf of any clock, and
policy SRAM 0 landed on a ctl_clk leaf. Commit fbca4de restricts it to the
pin's own clock, and the layout has not been rebuilt. The shift setup miss
comes from the 1.12 ns bound between the two clocks, which the SDC also
applies in shift, where ``scan_en`` reaches the ctl_clk scan flops. The
macros difference comes from the top's floorplan, which was made with the
LEF of the slice's tree stage. The supply shorts and the M5 bends lie where the
notch's south edge pins meet the grid's M5 straps.

=================== ============================
Figure              Value
=================== ============================
die_area_um2        262,972 (725.220 x 362.610 um)
Utilisation         53.1% of the core
Setup slack, SS     -34.1 ps (func), -885 ps (shift)
Hold slack, FF      -3.5 ps
Clock skew          198 ps, port skew 106 ps
IR drop             4.46% (VDD), 4.31% (VSS)
Power               420.3 mW (four slices by their own runs)
DRC                 16 violations
=================== ============================

``scripts/check_ir_split.py`` on both runs' reports fails: VDD drops
0.63% in the slice and 4.46% at the top, 5.09% in all against 3%.

Flat timing
-----------

Run: ``scripts/flat_timing.py`` on both levels' sign-off netlists and
parasitics (func and shift at SS and FF, propagated clocks), 19 minutes. It
failed its own completeness check: merging the four slice SPEFs into the
top's left 2,802 drivers without parasitics, so its figures are indicative
only and are not the basis for the rebudget.

====== ====== ============ ============
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ============
func   SS     -107.46      -117.3
func   FF     +223.98      -92.24
shift  SS     -885.62      -117.3
shift  FF     -260.67      -92.24
====== ====== ============ ============

The worst slice ports against the 280 ps budget, with slack in ps (setup /
hold) for slices 0 to 3:

========== ===== ============= ============= ============= =============
Port       Dir   Slice 0       Slice 1       Slice 2       Slice 3
========== ===== ============= ============= ============= =============
ev_data    in    246 / -21     270 / -11     276 / -16     173 / -4
up_data    in    778 / -8      741 / -25     620 / 36      788 / -34
up_valid   in    516 / 18      527 / 3       529 / -3      516 / -2
scan_in    in    9308 / -76    9283 / -111   9276 / -94    9277 / -117
up_ready   out   509 / 57      538 / 116     360 / 172     109 / 138
========== ===== ============= ============= ============= =============

Setup holds at every data port, with the least margin at slice 3's
``up_ready`` (109 ps) and ``ev_data`` (173 ps). Hold misses at the slices'
inputs by up to 34 ps on the data ports and 117 ps on the chain inputs,
which the top's tree, balanced against the views, does not cover. 113 slice
port paths fail in all.

Scan shift simulation
---------------------

``tests/scan_shift/run.sh`` on both levels' final databases passed: the
slice's 8 chains of 893 to 898 flops, and the top's 36 chains (92 to 898
flops, the slices' 32 through the top's ports), 64 bits compared a chain,
no mismatch.
