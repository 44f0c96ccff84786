Second full sign-off runs
=========================

Both levels were judged again after the fixes that the first runs called for
(signoff_first.rst): the simulation checks guarded by a reset flag, the
slice's crossing and rtl entries, the top's crossing entries and SDC, and the
rebuilt top of top_route_second.rst. The slice layout is unchanged: its
stages were run again at the current flow through the clock tree and gave
byte-identical databases, so its results stand for the current sources.

Slice
-----

Run: ``signoff run signoff/shaper_slice.toml -j 4 --out
build/signoff_s7/shaper_slice`` at commit e468d7d, 33 minutes. The verdict
is SIGNOFF FAIL, on slack, electrical and mutants. The rtl check failed only
on its own open-item row, which was removed: on the design it now passes::

  FAIL  rtl          7 of 8 items passed, 1377 s
          fail pending/*: nothing fails under the pending row shaper_slice:rtl: remove the row
  PASS  crossings    5 of 5 items passed, 102 s

The rtl mismatch of the first run came from synthesis, which widens
``session_store``'s eight 3-bit reservation counters into two 12-bit words,
whose flop names then collide with the RTL's (slice_rtl_check.rst). The
check now takes those registers by structure. Everything else passed as in
the first run.

============ =================================================================
Check        Tool's line, shortened
============ =================================================================
slack        setup/func/SS: -0.10746 ns, store.bank[2].unit.forward[0] to
             timing_wheel.grant_late; 153 of 15079 endpoints miss, by 1.227 ns
electrical   slew/func/SS: 12 pins over; worst _066454_/B 0.3304 ns
mutants      all: 76.667 % (at least 85), 23 of 30 caught (2 others proved
             equivalent); control: 80 % (at least 70), 16 of 20
============ =================================================================

The slack miss is the design's. The worst path reads a session bank's
forward flag, passes the bank read mux into the popped word, subtracts the
word's time from ``now`` and compares the 33-bit age against 1,024 slots,
about 30 gates in one cycle. It needs a pipeline change ahead of routing,
not an ECO, since 153 endpoints miss by up to 107 ps.

=================== ============================
Figure              Value
=================== ============================
die_area_um2        30,233 (194.400 x 155.520 um)
Utilisation         58.7% of the core
Setup slack, SS     -107.5 ps (func), +1,113 ps (shift)
Hold slack, FF      +13.5 ps (both modes)
Clock latency, SS   293.7 ps, skew 28.0 ps, port skew 19.3 ps
IR drop             0.63% (4.4 mV)
Power               95.2 mW
DRC, LVS            0 violations, clean
SLVT share          14.6% (check_targets.py)
=================== ============================

Top
---

Run: ``signoff run signoff/smilax_shp.toml -j 8 --out
build/signoff_s7/smilax_shp`` at commit c834fdb on the routed top of
top_route_second.rst, 57 minutes, most of it in drc. The verdict is SIGNOFF
FAIL. Eleven checks failed only on their open-item rows and pass on the
design: equiv, crossings, exceptions, macros, gatesim, rtl, lvs, ir,
routing, mutants and drc. Their rows were removed. The record check failed
because runs/signoff.csv still held the first top's figures, and a run with
``--record`` writes the new ones. The bench and mutants checks of this run read the
top bench while its last tests were landing (commits 8a27c85 to 69fc534).
The mutants figures, 27 of 30 and 14 of 20 in control, match the bench's
own runs of those commits. The checks that fail on the design are these.

============ =================================================================
Check        Tool's line, shortened
============ =================================================================
slack        setup/func/SS: -0.014688 ns, u_ctl_bridge.access_address[5] to
             u_csr_block.read_value[0], 6 of 4318 endpoints; hold/func/FF:
             -0.017365 ns, g_slice[0].u_qm_port.transport_gr_data[1] to
             u_update_dispatch.link_data[20]/SI, 27 of 4346 endpoints
clocks       port_skew/func/SS/core_clk: 0.075077 ns (at most 0.056),
             g_slice[0].u_qm_port.transport_credit, 3 of 296 port registers;
             slew/func/TT: 67.373 ps (at most 60) at one qm port clock pin
electrical   slew/func/SS: 39 pins over; worst place5982/A 0.5811 ns,
             input205/A 0.5352 ns; 18 at TT, 17 at FF
levels       the slice's own run is no PASS
============ =================================================================

A second run of the same layout with ``--record`` (``--out
build/signoff_s7/smilax_shp_rec``, 59 minutes) wrote the figures to
runs/signoff.csv and ended::

  SIGNOFF OPEN smilax_shp (not signed off): 25 passed; open: slack, clocks, electrical, levels

Against the first top run, the rebuild removed the supply shorts, the two
clock tree shorts and the 16 DRC violations, the policy SRAM on the ctl_clk tree, the
shift-mode miss of -885 ps and 21 of the 60 slew misses, and brought the IR
drop from 4.46% to 1.38%. The remaining slew misses are two scan nets: the
``scan_en`` branch from the west strip to slices 0 to 2 runs over slice 0's
south edge, and slice 2's scan ports lie beside its east edge, where the die
has no rows, so their port buffers went 160 um up the channel. The hold
misses lie on the port registers beside slice 0 and on a scan path into
``u_update_dispatch``. Their capture clocks pass a leaf whose wire the
extraction reads about 35 ps longer than the global route estimated. The
flow's ECO stage would have repaired them with 61 buffers, but its reroute
did not serve (top_route_second.rst).

=================== ============================
Figure              Value
=================== ============================
die_area_um2        262,972 (725.220 x 362.610 um)
Setup slack, SS     -14.7 ps (func), met in shift
Hold slack, FF      -17.4 ps (both modes)
IR drop             1.38% VDD, 1.16% VSS
SLVT share          3.5% (check_targets.py)
DRC, LVS            0 violations (the deck on 541 of 2,701 windows), LVS clean (traced, no device extraction)
=================== ============================

Top after the ECO round
-----------------------

Run: ``signoff run signoff/smilax_shp.toml -j 8 --record --out
build/signoff_s7/smilax_shp_eco`` at commit 0f6517c on the top after its ECO
round (top_route_second.rst), 64 minutes. It ends::

  SIGNOFF OPEN smilax_shp (not signed off): 25 passed; open: slack, clocks, electrical, levels

============ =================================================================
Check        Tool's line, shortened
============ =================================================================
slack        setup/func/SS: -0.019828 ns, u_update_dispatch.link_valid[2] to
             u_update_dispatch.link_data[3], 13 of 4318 endpoints miss, by
             0.08732 ns in all; hold met at every corner and mode
clocks       port_skew/func/SS/core_clk: 0.074984 ns (at most 0.056), 3 of 296
             port registers; slew/func/TT 67.377 ps (at most 60), one pin
electrical   slew/func/SS: 19 pins over; worst wire9997/A 0.533 ns,
             wire9985/A 0.4937 ns; 12 at TT and at FF
levels       the slice's own run is no PASS
============ =================================================================

The round cleared the hold misses and 20 of the 39 slew misses. The worst
slew misses left are slice 2's scan ports ``scan_in[21]`` and
``scan_out[26]``. The slice's scan pins face the die's east margin, where
there are no rows, so the port buffers stand 160 um up the channel above
the slice. Hold at FF is +0.0 ps in both modes, shift setup at SS +510.8
ps, the IR drop 1.38%, utilisation 53.1%, DRC 0 violations and LVS clean,
as before the round. This run wrote the figures file runs/signoff.csv.

Flat timing
-----------

Run: ``python3 scripts/flat_timing.py --slice-run build/signoff_s7/shaper_slice
--top-run build/signoff_s7/smilax_shp --out build/signoff_s7/flat --jobs 2``
at commit 52c7a0e, 16 minutes, on both runs' netlists and SS and FF
parasitics, each slice's SPEF read with ``read_spef -path``. The run is
complete: every driver with a load is annotated and all 424 slice port nets
carry their top and slice parts. The verdict is FLAT TIMING FAIL::

  session       setup (ps)  hold (ps)  unannotated  no load  missing  partial  port nets  short
  func_slow        -107.46     -12.69         2804     2804        0        0        424      0
  func_fast         188.59     -45.06         2804     2804        0        0        424      0
  shift_slow        387.71     -12.69         2804     2804        0        0        424      0
  shift_fast         636.1     -45.06         2804     2804        0        0        424      0

The setup miss is the slice's own. At the ports, setup is met everywhere
and the hold misses sit at the slices' inputs. Worst flat slack per port
group and instance (ps, setup at SS / hold at FF, func), with what the top
spends outside the slice against the first budget of 280 ps:

========== ================ ================ ================ ================
Port group g_slice[0]       g_slice[1]       g_slice[2]       g_slice[3]
========== ================ ================ ================ ================
ev_data    +176 / +4        +287 / -25       +305 / -45       +28 / +10
ev_valid   +205 / +34       +289 / -7        +271 / -12       +84 / +72
up_data    +692 / +27       +602 / -28       +566 / -2        +748 / -28
up_valid   +416 / +85       +436 / +26       +396 / +30       +349 / +88
gr_credit  +577 / +199      +795 / +17       +704 / +41       +777 / +26
ev_ready   +476 / +61       +452 / +144      +455 / +164      +424 / +145
gr_data    +442 / +79       +448 / +132      +572 / +142      +595 / +97
gr_valid   +693 / +105      +602 / +164      +304 / +331      +489 / +197
st_flags   +536 / +122      +428 / +179      +107 / +265      +387 / +86
up_ready   +428 / +135      +436 / +181      +224 / +231      +98 / +210
========== ================ ================ ================ ================

The top spends up to 280 ps before ``ev_data`` of slice 3 and 752 ps after
``up_ready`` of slice 3, against 280 ps. The per-port figures for every bit
are in build/signoff_s7/flat/flat_ports.csv. The same run on the top after
its ECO round (``--top-run build/signoff_s7/smilax_shp_eco --out
build/signoff_s7/flat_eco``, 17 minutes) gives setup -107.5 ps and hold
-45.2 ps, again with 99 port paths under their budget. The full reroute
moved single ports by up to 152 ps (setup of ``up_ready`` of slice 0, +428
to +276 ps), so the rebudget must come from the top as it is finally
routed. The top's own sign-off meets hold at these inputs
on the slice's timing view, so the view reads the slice's input hold
requirement about 45 ps too low. This run is the one the single rebudget is
to come from. It has not been made.

Mutants
-------

Four bench changes (commits 5d65b8a, 8a27c85, baaa693, 69fc534) caught one
more slice mutant and four more at the top, each with a check stated from
the specification at the pins. The mutants check took 442 s for the slice
and 972 s for the top in runs of their own on 4 threads. What the slice's
survivors change, as far as it was traced:

=========== ===============================================================
Survivor    Why no test at the pins catches it
=========== ===============================================================
3           a RATE accepted in frame cycle 1 holds ``up_ready`` low one frame
            more; only the update link's timing changes
14, 104     not reachable: the room accounting never lets a bank queue need
            the entry twice; the read flag is set only where the drain read
            is blocked anyway
16          bank queue entry 4 was never allocated, even by a one-bank
            stress with up to 200 updates a bank
24, 26      partial entries that drain later; reads are forwarded, so only
            the queue occupancy changes
25          bit 15 of the slot counter acts only after 2.1 M cycles
27          a far session is linked early instead of parked, and the pop
            relinks it, so it is never granted early
91, 93      a slot bank read or a repeated fill instead of a cache hit;
            only timing changes
103         needs a one-cycle race between link stage 1 and a step, not yet
            reached
=========== ===============================================================

Scan shift
----------

``tests/scan_shift/run.sh`` on both final databases: 8 chains of 893 to 898
flops in the slice and 36 at the top (92 to 898 flops), 64 bits through each,
0 mismatches (SCAN PASS).

Not run: TT in flat timing; the ECO stage at either level.
