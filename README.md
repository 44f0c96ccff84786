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

The picture is the routed top of runs/top_route_first.rst (its fill cells
cover most of the area), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** Both levels have been taken to GDS and judged by
a full run of the sign-off command, and both runs end SIGNOFF FAIL. The RTL
is frozen at commit d32d5a5. The layout figures below come from that RTL,
the slice built with the flow of commit d32d5a5 and the top with the flow of
commit 92fea58 (runs/slice_route_second.rst, runs/top_route_first.rst), and
were judged by the sign-off command with the configurations of commits
92fea58 (slice) and e1f9180 (top) (runs/signoff_first.rst). The function
figures come from the benches of commit 76dec7d. Every open item stands in [signoff/pending](signoff/pending), and every run
in [runs/index.rst](runs/index.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice throughput | at least 595.2 Mpps | 595.2 Mpps | slice bench `+test=workload` |
| Top throughput | at least 2,380.8 Mpps | 2,381.0 Mpps | top bench `+test=workload` |
| Grant latency, uncontended | at most 8 cycles | 8 cycles | top bench `+test=latency` |
| Slice cells | about 24,000, at most 48,000 | 66,171 at synthesis (66,159 as sign-off counts), 83,096 placed | slice_place_third.rst, signoff_first.rst |
| Top cells (own logic) | about 14,000, at most 28,000 | 9,928 at synthesis | top_place.rst |
| SRAM macros | 52 | 52 (12 a slice, 4 at the top) | synthesis |
| Slice outline | 1.25:1, 53% starting utilization | 194.400 x 155.520 um, 1.250:1, 52.9% at the start; die_area_um2 30,233 | signoff_first.rst |
| Top outline | 2:1 with the north-east notch | 725.220 x 362.610 um, notch x > 435.1, y > 181.3 um | top_route_first.rst |
| Channels between slices | at most 12 um | 12.00 um | check_targets.py on the routed top |
| SLVT share | at most 28% a level | slice 14.6%, top 3.3% | check_targets.py |
| Slice setup at SS / hold at FF | slack at least 0 | -107.5 ps (153 endpoints, TNS -1.23 ns) / +13.5 ps | signoff_first.rst |
| Top setup at SS / hold at FF, func | slack at least 0 | -34.1 ps (3 endpoints) / -3.5 ps | signoff_first.rst |
| Shift mode, both levels | slack at least 0 | slice met (+1,113 ps setup); top -885 ps setup on `scan_en` | signoff_first.rst |
| Placed WNS at SS | no worse than -56 ps | slice -21.6 ps, top +0.4 ps | slice_place_third.rst, top_route_first.rst |
| Static IR drop | slice at most 1.0%, top at most 2.0% | slice 0.63%, top 4.46% (VDD) | signoff_first.rst |
| DRC, LVS | clean | slice clean; top 16 DRC violations (M5 and M6 bends and M6 spacing at the notch pins and above slice 0) and 4 LVS shorts | signoff_first.rst |
| Scan chains | 8 a slice, 4 at the top | 8 a slice (893 to 898 flops), 4 at the top (92 to 613), all 36 flushed in the shift simulation | tests/scan_shift |
| Coverage | 90% of lines and branches | slice 99.7% / 99.5%, top 97.9% / 97.6% | function_checks.rst |
| Mutants | 26 of 30, and 14 of 20 in control | slice 22 / 16, top 26 / 11 | function_checks.rst |
| Flat timing in four contexts, rebudget | one rebudget, then met | ran, incomplete (2,802 drivers without parasitics); indicative port slack: setup at least +109 ps, hold down to -34 ps on data inputs; no rebudget yet | signoff_first.rst |


Figures that rest on the SRAMs use the kit's fakeram views, which have a
typical corner only, so they are estimates.

## What is closed and what is open

Closed: the specification, the interface and the review table; the
reference models; the RTL of both levels at full size, frozen at d32d5a5;
both sign-off benches with coverage above 97% at both levels; the four-state
reset check; the constraints of both levels by mode; the flow of both levels
from the sources to GDS with the project's own floorplan, macro, pin, power,
scan, clock-tree, repair and ECO scripts, staged on the content of its
inputs; placed timing at both levels; the scan shift simulation of both
levels on the routed databases; the own target checks of
`scripts/check_targets.py`, which pass on both final databases (the IR
split check fails on the top's 4.46%); the hand-off target.
The slice passes every sign-off check on its layout except slack, slew,
the RTL match and mutants, and two configuration items that are fixed but
not yet run again; drc, lvs, ir, clocks, power and gatesim pass.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Slice setup at SS (-107.5 ps, worst into the late-bit compare) and
  12 pins over the slew limit. The scripted ECO stage has been tried only
  up to its reroute, on a copy of the top, and not on the slice, whose
  routes need the whole machine.
- The slice's rtl check reports 941 registers that it cannot match to the
  RTL, while equiv and gatesim pass on the same netlist. The cause is not
  found yet.
- The top: gatesim fails on a slice RTL assertion that fires before reset
  has acted; a policy SRAM was hung on the ctl_clk tree (the tree script is
  fixed, the layout not rebuilt); setup -34.1 ps and hold -3.5 ps in func;
  `scan_en` into the ctl_clk scan flops in shift; port skew on 4 registers;
  60 slew misses; IR drop of 4.46% against 2.0%; 7 shorts between supply
  straps and queue manager pins on the notch's south edge; the control
  bridge's crossings not yet listed; a top placed on the slice's tree-stage
  LEF.
- Mutants at both levels, and the slice's size (66,171 cells against the
  planned 24,000, mostly the session banks' write queues). 768 wheel slots
  would save only 3.0% (runs/wheel_slots.rst).
- Flat timing ran on the sign-off parasitics but is not complete: merging
  the four slice SPEFs into the top's left 2,802 drivers unannotated, so its
  port slack is indicative only and no rebudget has been made.
- The top's 16 DRC violations: M5 and M6 bends and M6 spacing, at the
  notch's south pins and along the channel above slice 0.


## Building and testing

The test command, which the landing checks run:

    make ci

It runs, five at a time, the reference models' self-tests, the time-window
model checks and the bench at 768 and 1,536 wheel slots, the four-state reset
check (the RTL as Yosys elaborates it, in Icarus), `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants` at both levels,
the slice flow through global placement, `signoff run --early` on the
slice's placed database and on the top's netlist, and
`scripts/check_floorplan.py` on the slice. It took 1,511 s (25 minutes) on a clean clone of commit 398a1ae on this machine.

`make signoff` builds both levels from the sources to GDS, runs the sign-off
command at both levels, flat timing (`scripts/flat_timing.py`), the scan
shift simulation (`tests/scan_shift/run.sh`) and the own target checks
(`scripts/check_targets.py`, `scripts/check_ir_split.py`), and fails unless
every one passes. `make handoff` collects the hand-off views of both levels
(GDS, LEF, Liberty and SPEF per corner, netlists, SDC) in build/handoff/.
Each flow stage reruns only when the content of its inputs changes, so
`build/` may be a link to a cache folder, and every result can be rebuilt
from committed files.

The project's own checks were each seen to fail on a bad input: the
four-state check with `tests/xcheck/run +skip_core_reset`,
`scripts/check_floorplan.py` on a database with one bank turned R180 and
`gr_valid` moved to the west edge, the flow's pin-on-track check on the top
placement before its pins were snapped (175 pins off the tracks), and every
check in `scripts/check_targets.py`, `scripts/check_ir_split.py`,
`scripts/flat_timing.py` and `tests/scan_shift/run.sh` on the planted inputs
of `tests/own_checks/run.sh` (`make own_checks_selftest`). The benches were
each seen to fail on stand-ins with planted faults.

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
