# Smilax-SHP

Smilax-SHP is the subscriber rate shaper of one 1.6 Tb/s pipe of a BNG ASIC,
in ASAP7 at 892.8 MHz. The top, `smilax_shp`, turns rate changes from the
control plane into per-session inverse rates, and holds four placements of the
hardened partition `shaper_slice`. Each slice shapes 2,048 sessions of one
400 Gb/s port group with virtual finish times and a 1,024-slot timing wheel,
and takes two packet events every three cycles. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top, four slices and the notch](doc/images/smilax_shp_routed.png)

The picture is the routed top of release 1.1 without its fill and tap
cells (the four slices with their twelve macros, the four policy macros of
the west strip, the channels, the notch and the pin edges), drawn by
`scripts/layout_picture.py`.

**Release 1.1 is commit 74e52a3, and it is signed off: SIGNOFF PASS for
`shaper_slice` and for `smilax_shp`**, from one `make signoff
SIGNOFF_RECORD=--record` on a clean clone of that commit with an empty
build folder, which ended with exit status 0
([runs/release_1_1.rst](runs/release_1_1.rst)). `signoff run --release`
on the same build gave SIGNOFF PASS at both levels (29 checks for the slice, 30 for the top), and
`make handoff` gave HANDOFF PASS from the same databases. The slice meets
setup and hold in both modes at every corner (+5.5 ps setup at SS, +8.7 ps
hold at FF), and so does the top (+10.4 ps, +8.8 ps). Flat timing of both
levels in all four placements, with the single rebudget's port set
unchanged, passes (+7.18 ps setup at SS, +8.79 ps hold at FF over all
paths), as do the scan shift simulation of all 36 chains and the own
target checks. The RTL is the one frozen at d32d5a5 with the two changes
that landed after the freeze, each with its sign-off report as reason and a
plan review: the wheel's late flag is decided a cycle later (09b27ff), and
the update link became a credit link with a stage at each end (d7437d3).
Release 1.0 (commit 53f4541, [runs/release_1_0.rst](runs/release_1_0.rst))
came before those changes and is not signed off. Later commits add ECO 1
(below) to `make signoff` and `make handoff`, and change ECO 1's stage, the
records and the documents; no RTL, flow script, constraint or sign-off
configuration of release 1.1 has changed, so `make` still rebuilds it.
Release 1.2, which adds ECO 1, is not made yet: its run, one `make signoff
SIGNOFF_RECORD=--record` on a clean clone of 8e7a14b with an empty build
folder, started at 20:38 UTC on 2026-12-27 and is under way at this
commit. So far it has rebuilt release 1.1 exactly: the slice's placed and
tree databases, its `5_2_route.odb` and final DEF, and the top's
`6_final.odb` are byte-identical to the release 1.1 run's, and the slice
passed sign-off again (SIGNOFF PASS, 28 checks, +5.5 ps setup, +8.7 ps
hold). The released top's sign-off and the ECO stage were running.
[signoff/pending](signoff/pending) holds no open item, and every run is in
[runs/index.rst](runs/index.rst).

## Targets and results

| Target | Specification | Measured in the release 1.1 run of 74e52a3 |
|---|---|---|
| Slice throughput | at least 595.2 Mpps | 595.2 Mpps (slice bench `+test=workload`) |
| Top throughput | at least 2,380.8 Mpps | 2,381 Mpps (top bench `+test=workload`) |
| Grant latency, uncontended | at most 8 cycles | 8 cycles (top bench `+test=latency`) |
| Slice cells | corrected plan about 66,000; sign-off bar 72,000 | 66,126 at synthesis, 84,095 placed |
| Top cells (own logic) | about 14,000, at most 28,000 | 12,655 at synthesis, 19,193 placed |
| SRAM macros | 52 | 52 (12 a slice, 4 at the top) |
| Slice outline | 1.25:1, 53% starting utilization, die at most 30,240 um2 | 194.400 x 155.520 um, 30,233 um2, 52.9% starting, 59.1% utilization when routed |
| Top outline | 2:1 with the north-east notch, die at most 263,000 um2 | 725.220 x 362.610 um, notch x > 435.1, y > 181.3 um, 262,972 um2, 52.9% when routed |
| Channels between slices | at most 12 um | 12.00 um, 12.00 um, 12.00 um (`scripts/check_targets.py`) |
| SLVT share | at most 28% a level | slice 17.3%, top 3.3% |
| Placed WNS at SS | no worse than -56 ps | slice -54.6 ps, top +7.4 ps (flow, after placement repair) |
| Slice setup at SS / hold at FF | slack at least 0 | +5.5 ps / +8.7 ps in `func`; `shift` setup +1,097 ps |
| Top setup at SS / hold at FF | slack at least 0 | +10.4 ps / +8.8 ps in `func`; `shift` setup +842 ps |
| Flat timing, four placements, rebudgeted set unchanged | met | FLAT TIMING PASS: +7.18 ps setup at SS and +8.79 ps hold at FF over all paths; worst slice port per instance +40.2 to +87.1 ps setup, +13.6 to +34.4 ps hold |
| Slew, slice / top | at most 320 ps | slice 275.3 ps at SS, 259.9 ps at FF; top 311.9 ps at SS |
| Port skew at the top | at most 56 ps | 33.6 ps at SS, 20.6 ps at TT, 24.6 ps at FF |
| Clock slew at the top | at most 60 ps at TT | 27.3 ps |
| Static IR drop | slice at most 1.0%, top at most 2.0%, sum at most 3% | slice 0.58%, top 1.38%, sum 1.96% |
| Power, workload activity | reported | slice 95.4 mW (SRAMs 72.6 mW), top 424.5 mW with the four slices (8.8 mW of its own logic) |
| DRC, LVS, routing | clean | clean at both levels (DRC on the windows drawn) |
| Scan chains | 8 a slice, 4 at the top | 8 a slice (892 to 898 flops), 4 at the top (92 to 832), all 36 flushed in the shift simulation, 0 mismatches |
| Coverage | 90% of lines and branches | slice 99.7% / 99.5%, top 98.5% / 98.5% |
| Mutants | 85% of 30, and 70% of 20 in control | slice 86.7% / 80%, top 90% / 75% |
| Verdicts | SIGNOFF PASS | slice SIGNOFF PASS (28 passed; `--release` 29), top SIGNOFF PASS (29 passed; `--release` 30) |

Every figure in the table comes from the release 1.1 run of
[runs/release_1_1.rst](runs/release_1_1.rst): the flow's logs for the
placed figures, the sign-off runs of `make signoff` for the rest, flat
timing, the scan shift simulation and `scripts/check_targets.py`.

Figures that rest on the SRAMs use the kit's fakeram views, which have a
typical corner only, so they are estimates.

## What is closed and what is open

Closed: the specification, the interface and the review table, with the
second review's cases and the reviews of both RTL changes after the freeze;
the reference models; the RTL of both levels; both sign-off benches with
coverage above 97% and the mutant bars met at both levels; the four-state
reset check and the update link's unit run; the constraints of both levels
by mode, with the slice's port budget rebudgeted once from flat timing and
met unchanged in the final flat run of all four placements; the flow of
both levels from the sources to GDS in one command, with fixed outlines, a
placement estimate that the slice's sign-off bears out, timing views
written one corner a session, ECO stages that split long nets, keep the
routed wires' end-cap patches and trim the top's port skew chains on the
extracted wires; the scan shift simulation; the hand-off target and the
integration notes; and release 1.1, whose run passes every check of the
sign-off command at both levels (SIGNOFF PASS, and SIGNOFF PASS with
`--release`), flat timing, the scan shift simulation, the own target
checks and the hand-off.

Open: release 1.2, which adds ECO 1 (see ECO 1 below); its run is under
way. No item stands in [signoff/pending](signoff/pending). Known
weaknesses, each listed in the run record:

- The top's margins are thin: +10.4 ps setup at SS (the input port
  `qm1_ev_valid` into slice 1's qm port skid) and +8.8 ps hold at FF, and
  its worst slew is 311.9 ps against 320 (`wire374/A`, slice 2's
  `scan_mode` branch, 163 um of wire over the slice's east edge where no
  repeater can stand, sized up by the ECO's slew round).
- The DRC deck ran on the windows that the sign-off command drew; the
  others were not checked.
- A comment in the wheel still says that the grant register's inputs all
  come from flops, which the late flag no longer does, and bits 9 to 0 of
  the wheel's `pop_return_time` are unused; both wait for the next RTL
  change.
- The slice's route repeats on this machine at its pinned 8 threads: three
  routes from one `4_cts.odb` gave the same `5_2_route.odb`, and release
  1.1's final DEF equals that of the run before it byte for byte. Across
  sessions on other machines it did not repeat (see Building and testing),
  so a rebuild elsewhere can give other slice and top figures.
- Mutants that no bench catches: in the slice 14, 103 and 104 (shown
  equivalent: no pin differs in any cycle), 24 and 26 (a partial
  write-queue entry that drains later, so the queue is one entry shallower
  and `ev_ready` and the grants move by a cycle under deep one-bank
  traffic), 91 and 93 (a slot bank read or an extra fill instead of a
  cache hit, which moves grants by one or two cycles) and 25 (bit 15 of
  the slot count, which acts after 2.1 M cycles; `tests/time_wrap` fails
  on it). At the top, mutants in slices survive: 100 (shown equivalent),
  25 (a wheel slot number bit that changes nothing before about 65,000
  cycles), 26 and 99 (bank write-queue entries that the one-bank traffic
  of `+test=bank_queue` did not reach), 28 (parking from 767 slots ahead,
  which shows only about 49,000 cycles after a charge), 94 and 107 (a slot
  bank read in place of a cache hit) and 103 (a pop held a cycle or two).
  The plan fixes none of those cycles, so no pin check can tell them apart
  within its rules. Their arguments are in [runs/release_1_1.rst](runs/release_1_1.rst).

## ECO 1: policy table clear

The released design leaves the policy table undefined after power-up. ECO 1
adds a hardware clear of all 8,192 entries (`POLICY_CMD` = 3, about 2,048
cycles, `STATUS` bits 1 and 2, ID 0x5348_5002), specified in
[doc/eco1_policy_clear.rst](doc/eco1_policy_clear.rst) and reviewed before
its patch (review rows E1 to E5). The released sources stay as they are:
the RTL change (`eco/eco1_rtl.patch`, 14 flops in the policy table and the
register block's decode) and the bench and model change
(`eco/eco1_bench.patch`, tests `clear_basic`, `clear_meet`,
`clear_core_reset`, `clear_ctl_reset` and `clear_after`) are applied to a
copy by `make eco1_source`. Each new test fails on the released RTL, and
one or more fail on each of six faults planted in a scratch copy of the
patched RTL (a clear one row short, commands 1 or 3 not refused, a
`RATE_NET` not held, a core reset that does not stop the clear, refusals
lasting 100 cycles past its end). The patched design passes its bench
(`signoff run signoff/smilax_shp_eco1.toml --only design,bench`: 12 runs,
a clear measured at 2,071 cycles from acknowledge to the first status read
that shows its end, throughput 2,381 Mpps and grant latency 8 cycles as
released).

The layout ECO is a scripted stage on the released top's routed database
(`make eco1_final`): the change is written over the released nets in
`eco/eco1_delta.sv`, synthesized alone with the flow's settings, added by
query, legalized with every released cell locked, routed on the touched
nets, buffered for hold on its own nets and checked by the flow's ECO
guards. The ECO'd top has its own sign-off configuration
(`signoff/smilax_shp_eco1.toml`, with `[frozen]` on the released database)
and its own targets for sign-off, scan shift, flat timing and the own checks
(`signoff_eco1`, `scan_shift_eco1`, `flat_timing_eco1`, `own_checks_eco1`),
which `make signoff` runs after release 1.1's.

The stage has run on release 1.1's routed top, not yet as part of a
release ([runs/eco1_stand_in.rst](runs/eco1_stand_in.rst), third trial:
its start database is byte-identical to release 1.1's `6_final.odb`). It
added 181 cells (7 of them hold buffers), moved none and routed 309 nets
again, 57 released nets beside them changing. The ECO's whole sign-off
configuration then passed 30 checks, drc, lvs, routing (0 of 19,673 nets
open), equiv (2,608 registers and 520 macro inputs equal to the patched
synthesis), frozen (0 changes to pins, pin order, outline and placement;
181 cells added, 0 removed, resized or moved; 382 nets rerouted by the
command's count), bench, coverage and mutants among them, and failed only
`record`, since runs/signoff.csv holds no row for the ECO'd top until a
`--record` run writes one. Setup at SS is +10.37 ps and hold at FF +8.79
ps against release 1.1's +10.40 and +8.80 ps, on the same paths; the
change's own worst hold is +23.4 ps (TT); worst slew stays 311.9 ps and
port skew is 33.3 ps at SS. Flat timing of the ECO'd top passes in all four
placements with the set unchanged (+7.18 ps setup at SS, +8.79 ps hold at
FF; worst slice port per instance +40.2 to +87.7 ps setup, +13.5 to +34.1
ps hold), as do its scan shift simulation (36 chains), its own target
checks and `make handoff_collect` (20 files). That trial was assembled from
other runs' folders, so it is no release. Earlier trials on stand-in tops
found two faults of the stage, both mended: it stopped at its ports where a
hold buffer fed both the macros and other logic (6e5cf68), and its
incremental global route started after the new nets were made, so 148 of
them stayed open while the detailed route reported no violation (d4e64e4,
with wire guards in each session); the stand-in's routing and timing
figures for the change are void.

The patched design's function, coverage and mutants pass the ECO's
sign-off configuration with the released design's bars (`--only
lock,design,bench,coverage,mutants` on the sources of 717d4aa: 16 bench
runs, 98.65% of lines and 98.68% of branches, mutants 90% (27 of 30) and
75% in control (15 of 20), with the released top's survivors, a clear of
2,071 cycles by the bench's measure, 2,381 Mpps and a grant latency of 8
cycles). Open: release 1.2, whose run (one `make signoff
SIGNOFF_RECORD=--record` of 8e7a14b from an empty build, then the ECO's
`--release` run and `make handoff`) is under way, and its record.

## Hand-off views

`make handoff` builds both levels up to their final stages and ECO 1, if
they are not built yet, and collects these views with their SHA-1 sums in
build/handoff/ (`MANIFEST`). It fails if any is missing. What each view is,
and how the slice is placed, powered, clocked and reset, is in
[doc/integration.rst](doc/integration.rst). In the release 1.1 run,
`make handoff` collected all 20 files from its databases (`HANDOFF PASS`;
the flat netlist links with 4 slice netlists and 355,625 leaf cells). On
that build with ECO 1 applied, `make handoff_collect` of 8e7a14b collected
the ECO'd top's 20 files (`HANDOFF PASS`, 355,806 leaf cells), and with
`HANDOFF_TOP_WORK=build/smilax_shp` release 1.1's again.

| View | Files | Made by |
|---|---|---|
| Slice layout | `shaper_slice/shaper_slice.gds` | `make slice_final` |
| Slice abstract | `shaper_slice/shaper_slice.lef` | `make slice_abstract` |
| Slice timing views, SS, TT and FF | `shaper_slice/shaper_slice_{slow,typical,fast}.lib` | `make slice_abstract`, one corner a session |
| Slice parasitics per corner | `shaper_slice/shaper_slice_{slow,typical,fast}.spef` | `make slice_abstract` |
| Slice gate netlist | `shaper_slice/shaper_slice.v` | `make slice_final` |
| Slice constraints by mode | `shaper_slice/shaper_slice.{func,shift}.sdc` | `make handoff_collect` |
| Top layout, four slices merged | `smilax_shp/smilax_shp.gds` | `make eco1_final` (release 1.1: `make top_final`) |
| Flat gate netlist of the subsystem | `smilax_shp/smilax_shp_flat.v` | `make handoff_collect` |
| Top parasitics per corner | `smilax_shp/smilax_shp_{slow,typical,fast}.spef` | `make eco1_final` (release 1.1: `make top_spef`) |
| Top constraints by mode | `smilax_shp/smilax_shp.{func,shift}.sdc` | `make handoff_collect` |
| Slice port budget and its record | `budget/shaper_slice_budget.tcl`, `budget/budget_record.csv` | `scripts/rebudget.py` (committed) |

## Building and testing

The test command, which the landing checks run:

    make ci

It runs, five at a time and the longest first, one `signoff run --only
lock,design,bench,coverage,mutants` a level, the slice flow through global
placement, `signoff run --early` on the slice's placed database and on the
top's netlist, `scripts/check_floorplan.py` on the slice, the reference
models' self-tests, the time-window model checks, the bench at 768 and
1,536 wheel slots, the update link's unit run (`tests/link`), the slice
across the wrap of its time counter (`tests/time_wrap`), and the
four-state reset check (the RTL as Yosys elaborates it, in Icarus), and
the bench of the top with ECO 1's patches applied to a copy of the sources
(`make eco1_bench`). `.ci/run` took 1,151 s on a clean clone of commit
c98979c on this machine with nothing else running, and the landing checks of
7acca30 passed in 758 s (the aim is under 1,200 s). Its longest parts were the top's function run on 6
threads (bench and coverage 164 s, mutants 873 s, since every mutant reruns
the twelve top bench runs) and the slice flow through global placement
followed by the slice's early run (228 s on 3 threads, 6 since then).

`make signoff` builds both levels from the sources to GDS (release 1.1),
applies ECO 1 to the top's routed database (`make eco1_final`), runs the
sign-off command on the slice, the released top and the ECO'd top, then
flat timing (`scripts/flat_timing.py`), the scan shift simulation
(`tests/scan_shift/run.sh`) and the own target checks
(`scripts/check_targets.py`, `scripts/check_ir_split.py`) on the ECO'd top,
and fails unless every one passes. `make handoff` collects the hand-off
views listed above, the top's from the ECO'd top; `make handoff
HANDOFF_TOP_WORK=build/smilax_shp` collects release 1.1's top instead.
Each flow stage reruns only when the content of its inputs changes, so
`build/` may be a link to a cache folder, and every result can be rebuilt
from committed files. On one machine the slice's detailed route repeats
exactly: routed three times from the same `4_cts.odb` at the pinned 8
threads (once on its own from release 1.0's, and in the release 1.1 runs of
45b1108 and ed5415b, whose clean builds gave the same placed and tree
databases), it gave three byte-identical `5_2_route.odb` files (SHA-1
e517df9a...). The route that release 1.0 drew from the same
`4_cts.odb` in an earlier session differs from them in 38,558 of 84,213
nets (total wire 593,590 um against 593,608, vias 955,411 against 955,495;
`scripts/route_digest.tcl`), and its global route read 0.2 ps less total
negative slack. Its first reading after extraction was -47.02 ps where the
repeated route reads -46.46 ps, with five nets to split against four. So a
result rebuilt on another machine can differ, and sign-off rests on margins
that carry that spread: both routes passed sign-off at both levels.

The project's own checks were each seen to fail on a bad input: the
four-state check with `tests/xcheck/run +skip_core_reset`,
`scripts/check_floorplan.py` on a database with one bank turned R180 and
`gr_valid` moved to the west edge, the flow's pin-on-track check on the top
placement before its pins were snapped (175 pins off the tracks), and every
check in `scripts/check_targets.py`, `scripts/check_ir_split.py`,
`scripts/flat_timing.py` and `tests/scan_shift/run.sh` on the planted inputs
of `tests/own_checks/run.sh` (`make own_checks_selftest`), and the slice
ECO's reroute guard on the flow's `gcd` example with 30 cells made wider
and one routing iteration, and the ECO's neighbour and end-cap patch guards
on the routed `gcd` after an extraction (`make eco_guard_selftest`). The benches were
each seen to fail on stand-ins with planted faults, each new bench test on a
planted fault in a scratch copy of the RTL, `tests/link` on an extra credit,
a dropped credit and a two-entry queue, the floorplan check's new scan pin
places on the last top's placement (38 failures), the slice SDC's budget
source without its file, and `make handoff` on a missing or unsourced
budget, a mismatched GDS, another SDC and netlists with a black box. The
slice bench's `rate_meet` fails on the forward of fresh rate fields turned
off, the top bench's profile test on bit 0 of profile 7's rest count stuck
at 0 in slice 3, and `tests/time_wrap` on a late compare without the modulo
and on bit 15 of the slot count stuck at 0, each planted in a scratch copy
of the RTL.

## Tools

- `signoff` (the project's sign-off command, version 1.6d), which judges both
  levels. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
  /opt/orfs/flow), OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5,
  Icarus Verilog 13, KLayout's Python module (`PYTHON_EXE`), Python 3.11 and
  GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | sign-off benches and SRAM simulation models |
| model/ | reference models of the slice and the top |
| tests/ | unit runs, own-check tests and test inputs (tests/cases/) |
| flow/ | flow settings, constraints (flow/sdc/) and scripts |
| designs/, signoff/ | sign-off configurations, locked limits, open items |
| scripts/ | the project's own checks, flat timing and the layout picture |
| runs/ | run table, run records and the last sign-off figures |
| doc/ | specification, interface, review |
