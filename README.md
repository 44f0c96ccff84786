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

The slice's RTL at this commit is signed off; the top's is not yet. It is
release 1.1's RTL with the policy table clear (below) and the mends of six
defects that runs of the slice and the top against the specification
found:

- A RATE merge no longer starves behind event and pop traffic in its
  session bank. It holds the bank from new reads until it is written, so
  `up_ready` and the register port no longer hang (slice
  `+test=rate_bank_load`, top `+test=rate_busy_bank`).
- A link's slot is chosen when the session is charged, and S does not pass
  a waiting link, so a session eligible at once is no longer linked a slot
  or two late under one-bank load (slice `+test=eligible_first`).
- A charge whose scaled length saturates sets `saturated`
  (`+test=saturated_length`).
- A credit returned in the cycle before `gr_valid` with 16 credits held,
  and one returned in the first cycle after reset or during the sweep, set
  `credit_error` (`+test=credit_before_grant`, `+test=sweep_credit`).
- The core reset can no longer make the register bridge and the policy
  table act on one `POLICY_CMD` write at different edges
  (`tests/policy_reset_skew`).

Each test failed on the RTL before its mend. The specification was
corrected beside them: the reset sequence, the event input queue, and the
rules it had left open (which cycle's R a link takes, when `saturated`,
`up_ready`, the flags and STATUS.no_policy show, and how soon an update
reaches its slice).

The layout of this RTL was built and judged by the run of cf41158
([runs/mended_layout.rst](runs/mended_layout.rst)). That run signed off
the slice: SIGNOFF PASS (28 checks), +6.4 ps setup at SS and +9.9 ps hold
at FF, after three ECO rounds on its routed database (-28.51 ps on the
first extraction), and SIGNOFF PASS with `--release` (29 checks) on the
same build. It routed the top with 0 violations, but stopped in the top's
post-route ECO: after round 1, which reroutes every signal net, the top
read -6.95 ps setup and -9.26 ps hold, and four pins over the slew limit;
round 2 stopped on an output port among the slew violators, which 413880f
mends, and no later round repaired hold. The top's ECO now has a fourth
round, which puts delay buffers in front of data pins under 5 ps of hold;
it has run on the flow's `gcd` example alone (-28.55 ps to +16.48 ps), not
on the top. The top's final stage and sign-off, flat timing, the scan
shift simulation, the top's own checks and `make handoff` have not run on
this RTL.

The run of this commit's flow
([runs/mended_layout_third.rst](runs/mended_layout_third.rst), `make
signoff SIGNOFF_RECORD=--record` on an empty build folder) signed off the
slice: SIGNOFF PASS (28 checks), with the same figures as the run of
cf41158 (+6.4 ps setup at SS, +9.9 ps hold at FF), from the same routed
database byte for byte. In that run the top repeated the run of cf41158
to the end of its ECO round 1 (-6.95 ps setup, -9.26 ps hold), and its
round 2 then split its slew violators (-6.59 ps and -8.91 ps); its
round 3, the hold round, the final stage and the top's sign-off had not
finished when this was written. Each level's ECO rounds sit in a file of
that level's own, so a change to the top's rounds does not rerun the
slice's ECO.

**Release 1.1 is commit 74e52a3, and it is the last signed-off release:
SIGNOFF PASS for `shaper_slice` and for `smilax_shp`**, from one `make
signoff SIGNOFF_RECORD=--record` on a clean clone of that commit with an
empty build folder, which ended with exit status 0
([runs/release_1_1.rst](runs/release_1_1.rst)). `signoff run --release`
on the same build gave SIGNOFF PASS at both levels (29 checks for the
slice, 30 for the top), and `make handoff` gave HANDOFF PASS from the same
databases. The slice meets setup and hold in both modes at every corner
(+5.5 ps setup at SS, +8.7 ps hold at FF), and so does the top (+10.4 ps,
+8.8 ps). Flat timing of both levels in all four placements, with the
single rebudget's port set unchanged, passes (+7.18 ps setup at SS, +8.79
ps hold at FF over all paths), as do the scan shift simulation of all 36
chains and the own target checks. Release 1.1 has the six defects above.
Release 1.0 (commit 53f4541, [runs/release_1_0.rst](runs/release_1_0.rst))
came before two reviewed RTL changes and is not signed off.

Release 1.2 was to be release 1.1 with the policy table clear made as a
layout ECO on its routed top. Its run of 8e7a14b rebuilt release 1.1 byte
for byte, applied the ECO and ended with exit status 0, with SIGNOFF PASS
for the slice, the released top and the ECO'd top; the ECO configuration's
`--release` run gave no verdict before the machine was replaced, so
release 1.2 was not made ([runs/release_1_2.rst](runs/release_1_2.rst)).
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
second review's cases, the reviews of both RTL changes after the freeze and
the review of the policy table clear; the reference models; the RTL of both
levels with the six mends above; both sign-off benches, with a test for each
mend that failed before it; the four-state reset check, the update link's
unit run and the reset skew unit run; the constraints of both levels by
mode, with the slice's port budget rebudgeted once from flat timing; the
flow of both levels from the sources to GDS in one command, with fixed
outlines, timing views written one corner a session, and ECO stages that
split long nets, keep the routed wires' end-cap patches and trim the top's
port skew chains on the extracted wires; the scan shift simulation; the
hand-off target and the integration notes; and release 1.1, whose run
passes every check of the sign-off command at both levels (SIGNOFF PASS,
and SIGNOFF PASS with `--release`), flat timing, the scan shift simulation,
the own target checks and the hand-off.

Open:

- The top's layout of the RTL at this commit: its post-route ECO (round
  1's reroute of every signal net turns +10.04 ps of hold into -9.26 ps;
  a fourth round puts delay buffers in front of the data pins under 5 ps
  of hold, which has run on `gcd` alone, and not yet on the top), final
  stage and sign-off, in the same run as the slice's sign-off;
  flat timing in all four placements with the port set unchanged; the scan
  shift simulation; the top's own checks; `make handoff`; and the release
  that follows. Until then the figures of the table above are release
  1.1's, and the top rows of `runs/signoff.csv` too. No item stands in
  [signoff/pending](signoff/pending).
- The slice's clock slew reads 59.48 ps at TT against 60
  (`store.bank[0].unit.entry_word[5][58]`), where release 1.1 read 17.5
  ps. That flop stands 22.8 um west and 7.8 um north of its leaf buffer
  (a BUFx12 driving three flops and a load cell), where the leaf's other
  flops stand within 5 um. It has stood there since detailed placement and
  the tree stage did not move it, so the tree builder's clustering drew
  the long leaf; the slice, unlike the top, sets no limit on a register's
  distance from its leaf (CLOCK_LEAF_REACH).
- The slice ECO's router stops on the pin of a net that the ECO does not
  touch (DRT-1231, a pin with no access point). The ECO stage then starts a
  new session that routes that net again with the touched ones, which in
  the run of cf41158 ended with 0 violations; why the router loses the
  pin's access point was not found.
- Mutants that survive the benches. In the landing checks of cf41158 the
  slice's function run catches 26 of 30 (86.7%, 2 more proved equivalent
  by the sign-off command) and 16 of 20 in control (80%), as its sign-off
  does, and the top's, with `+test=bank_rates`, catches 29 of 30 (96.7%, 1
  proved equivalent) and 15 of 20 in control (75%). In the slice,
  15 lets entry 5 of a bank's write queue look free to a later reader in
  the same cycle, which needs a seventh entry; 25 keeps bank 0's partial
  entries from draining by a read, so they drain only when a full write
  hits their row; 27 clears the read mark of the wrong entries in a RATE
  merge; 26 is bit 15 of the slot count, which acts after 2.1 M cycles and
  which `tests/time_wrap` catches. For 15, 25 and 27 the reasons are argued
  from the RTL, not proved. The top's 25 makes slice 3's R wrap from slot
  512 to 1. Pops decide on E against start(R), so grants keep their times
  and order, and the first change at the pins is the `overrun` flag after
  about 511 slots of held credits, which no bench run reaches.
  `bank_rates` catches top mutant 26 in the one run it is chained into
  (`sweep_ctl`, seed 6) and missed it in the 10 others it was tried in, so
  a change of that run's timing can lose the catch. The control survivors
  (slice 92, 94, 104, 105; top 94, 99, 100, 103, 107) are listed by the
  runs and not traced.
- S now waits for every link queued before an R advance, including links
  aimed at later slots, so the slice's workload shows 2 late grants (at
  most 61 cycles late) where release 1.1 showed none; the plan allows them.
- Under one-bank overload a tail append still waits for room behind the
  bank's reads. The link queue then throttles events and pops, and since S
  waits for queued links, grants pause. The RATE merge is bounded; the tail
  append is not held to a bound beyond the link queue's.
- The 40-cycle bound from LAST_* to a RATE payload at the slice is worked
  out (about 30 cycles) and not measured at the slice pins; the top bench
  measures the RATE_NET acknowledge (at most 22 `ctl_clk` cycles under
  one-bank load).
- `tests/policy_reset_skew` skews whole units against each other, not flops
  inside one unit, and takes about 5 minutes, nearly all of it the bench's
  build.
- The top's margins in release 1.1 are thin: +10.4 ps setup at SS and +8.8
  ps hold at FF, and its worst slew is 311.9 ps against 320 (`wire374/A`,
  slice 2's `scan_mode` branch, 163 um of wire over the slice's east edge
  where no repeater can stand).
- The DRC deck ran on the windows that the sign-off command drew; the
  others were not checked.
- A comment in the wheel still says that the grant register's inputs all
  come from flops, which the late flag no longer does, and bits 9 to 0 of
  the wheel's `pop_return_time` are unused. The RTL change above mends the
  six defects alone, so both are left.
- Release 1.0's slice route did not repeat in a later session on another
  machine (see Building and testing), while the mended RTL's slice gave
  the same routed database on four machines and its top the same figures
  on two up to its ECO round 1. Why the first did not repeat was not
  found, so a rebuild elsewhere can still give other slice and top
  figures.

## Policy table clear

The policy table's contents after power-up are undefined. A `POLICY_CMD`
write of 3 clears all 8,192 entries in 2,048 cycles, and `STATUS` bits 1
and 2 show it running and finished (ID 0x5348_5002; interface
specification, section Policy table clear). It was first made as ECO 1, a
patch to a copy of release 1.1's sources and a scripted layout ECO on its
routed top, and is now part of the RTL, the bench (tests `clear_basic`,
`clear_meet`, `clear_core_reset`, `clear_ctl_reset` and `clear_after`)
and the model. The ECO's stage, patches and sign-off configuration
(`eco/`, `signoff/smilax_shp_eco1.toml`, `designs/smilax_shp_eco1.json`,
`tests/eco1_delta`) stay in the tree outside the build and the landing
checks; they run at commit 8e7a14b, whose run is in
[runs/release_1_2.rst](runs/release_1_2.rst) and whose trials are in
[runs/eco1_stand_in.rst](runs/eco1_stand_in.rst).

## Hand-off views

`make handoff` builds both levels up to their final stages, if they are not
built yet, and collects these views with their SHA-1 sums in
build/handoff/ (`MANIFEST`). It fails if any is missing. What each view is,
and how the slice is placed, powered, clocked and reset, is in
[doc/integration.rst](doc/integration.rst). In the release 1.1 run,
`make handoff` collected all 20 files from its databases (`HANDOFF PASS`;
the flat netlist links with 4 slice netlists and 355,625 leaf cells).

| View | Files | Made by |
|---|---|---|
| Slice layout | `shaper_slice/shaper_slice.gds` | `make slice_final` |
| Slice abstract | `shaper_slice/shaper_slice.lef` | `make slice_abstract` |
| Slice timing views, SS, TT and FF | `shaper_slice/shaper_slice_{slow,typical,fast}.lib` | `make slice_abstract`, one corner a session |
| Slice parasitics per corner | `shaper_slice/shaper_slice_{slow,typical,fast}.spef` | `make slice_abstract` |
| Slice gate netlist | `shaper_slice/shaper_slice.v` | `make slice_final` |
| Slice constraints by mode | `shaper_slice/shaper_slice.{func,shift}.sdc` | `make handoff_collect` |
| Top layout, four slices merged | `smilax_shp/smilax_shp.gds` | `make top_final` |
| Flat gate netlist of the subsystem | `smilax_shp/smilax_shp_flat.v` | `make handoff_collect` |
| Top parasitics per corner | `smilax_shp/smilax_shp_{slow,typical,fast}.spef` | `make top_spef` |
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
across the wrap of its time counter (`tests/time_wrap`), the reset skew
unit run of the top (`tests/policy_reset_skew`), and the four-state reset
check (the RTL as Yosys elaborates it, in Icarus). `.ci/run` passed in
1,997 s on a clean clone of cf41158 with an empty HOME, niced, beside the
top's ECO stage of `make signoff` on 8 threads. Its longest parts are the
top's function run on 6 threads (mutants alone took 1,649 s there, since
every mutant reruns the twelve top bench runs) and the slice's function run
and flow through global placement beside it.

`make signoff` builds both levels from the sources to GDS, runs the
sign-off command on the slice and the top, then flat timing
(`scripts/flat_timing.py`), the scan shift simulation
(`tests/scan_shift/run.sh`) and the own target checks
(`scripts/check_targets.py`, `scripts/check_ir_split.py`), and fails unless
every one passes. `make handoff` collects the hand-off views listed above.
The slice is synthesized from the files that its sign-off configuration
lists, so a change to the top's RTL alone leaves the slice's stages as they
are. Each flow stage reruns only when the content of its inputs changes, so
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
that carry that spread: both routes passed sign-off at both levels. The
mended RTL's slice has been built up to its routed database on four
machines in turn, and each build gave the same database (SHA-1 aebc324e...;
[runs/mended_layout_second.rst](runs/mended_layout_second.rst),
[runs/mended_layout_third.rst](runs/mended_layout_third.rst)).

The project's own checks were each seen to fail on a bad input: the
four-state check with `tests/xcheck/run +skip_core_reset`,
`scripts/check_floorplan.py` on a database with one bank turned R180 and
`gr_valid` moved to the west edge, the flow's pin-on-track check on the top
placement before its pins were snapped (175 pins off the tracks), and every
check in `scripts/check_targets.py`, `scripts/check_ir_split.py`,
`scripts/flat_timing.py` and `tests/scan_shift/run.sh` on the planted inputs
of `tests/own_checks/run.sh` (`make own_checks_selftest`), and the slice
ECO's reroute guard on the flow's `gcd` example with 30 cells made wider
and one routing iteration, the ECO's neighbour and end-cap patch guards
on the routed `gcd` after an extraction, and the top's hold round, whose
check failed on an empty change list (hold stayed at -28.55 ps) and whose
apply session stops on a hold line that names another net (`make
eco_guard_selftest`). `tests/policy_reset_skew` fails on the RTL before the reset mend
(a refused `POLICY_CMD` write of 1 that was still written). The benches were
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
