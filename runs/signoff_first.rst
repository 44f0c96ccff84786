First full sign-off runs
========================

Slice
-----

Run: ``signoff run signoff/shaper_slice.toml -j 6 --record`` on the routed
slice of slice_route_second.rst (RTL d32d5a5), 38 minutes. The verdict was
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
