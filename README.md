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

The picture is the routed top of runs/top_route_second.rst (its fill cells
cover most of the area), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** Both levels have been taken to GDS and judged by
full runs of the sign-off command. The slice's run ends SIGNOFF FAIL, on
slack, slew and mutants (its one failed item was an open-item row, removed
since), and the top's SIGNOFF OPEN, on slack, clocks, slew and the slice's
verdict. The RTL is frozen at commit d32d5a5. Commit b6c408d since then
guards the simulation checks with a reset flag and leaves the netlist
unchanged. The slice layout is the one of runs/slice_route_second.rst, whose
stages repeat byte for byte at the current flow. The top layout comes from
the flow of commit 0f6517c, its ECO round included
(runs/top_route_second.rst). The sign-off figures come from the runs of
runs/signoff_second.rst (slice at commit e468d7d, top at 0f6517c), the
function figures from the benches of commit 69fc534. Every open item stands
in [signoff/pending](signoff/pending), and every run in
[runs/index.rst](runs/index.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice throughput | at least 595.2 Mpps | 595.2 Mpps | slice bench `+test=workload` |
| Top throughput | at least 2,380.8 Mpps | 2,381.0 Mpps | top bench `+test=workload` |
| Grant latency, uncontended | at most 8 cycles | 8 cycles | top bench `+test=latency` |
| Slice cells | about 24,000, at most 48,000 | 66,171 at synthesis (66,159 as sign-off counts), 83,096 placed | slice_place_third.rst, signoff_second.rst |
| Top cells (own logic) | about 14,000, at most 28,000 | 9,928 at synthesis | top_place.rst |
| SRAM macros | 52 | 52 (12 a slice, 4 at the top) | synthesis |
| Slice outline | 1.25:1, 53% starting utilization | 194.400 x 155.520 um, 1.250:1, 52.9% at the start; die_area_um2 30,233 | signoff_second.rst |
| Top outline | 2:1 with the north-east notch | 725.220 x 362.610 um, notch x > 435.1, y > 181.3 um; die_area_um2 262,972 | signoff_second.rst |
| Channels between slices | at most 12 um | 12.00 um | check_targets.py on the routed top |
| SLVT share | at most 28% a level | slice 14.6%, top 3.5% | check_targets.py |
| Slice setup at SS / hold at FF | slack at least 0 | -107.5 ps (153 endpoints, TNS -1.23 ns) / +13.5 ps | signoff_second.rst |
| Top setup at SS / hold at FF, func | slack at least 0 | -19.8 ps (13 endpoints, TNS -0.087 ns) / +0.0 ps | signoff_second.rst |
| Shift mode, both levels | slack at least 0 | setup met at both levels; hold as in func | signoff_second.rst |
| Placed WNS at SS | no worse than -56 ps | slice -21.6 ps, top +1.5 ps | slice_place_third.rst, top_route_second.rst |
| Static IR drop | slice at most 1.0%, top at most 2.0%, sum at most 3% | slice 0.63%, top 1.38% (VDD), sum 2.01% | signoff_second.rst |
| DRC, LVS | clean | slice clean; top 0 DRC violations, LVS clean | signoff_second.rst |
| Scan chains | 8 a slice, 4 at the top | 8 a slice (893 to 898 flops), 4 at the top (92 to 613), all 36 flushed in the shift simulation | signoff_second.rst |
| Coverage | 90% of lines and branches | slice 99.7% / 99.5%, top above 97% | function_checks.rst, signoff_second.rst |
| Mutants | 85% of 30, and 70% of 20 in control | slice 23 of 30 / 16 of 20, top 27 of 30 / 14 of 20 | signoff_second.rst |
| Flat timing in four contexts, rebudget | one rebudget, then met | complete run: setup -107.5 ps (inside the slice), hold -45.2 ps at slice inputs; no rebudget yet | signoff_second.rst |


Figures that rest on the SRAMs use the kit's fakeram views, which have a
typical corner only, so they are estimates.

## What is closed and what is open

Closed: the specification, the interface and the review table; the
reference models; the RTL of both levels at full size, frozen at d32d5a5;
both sign-off benches with coverage above 97% at both levels; the four-state
reset check; the constraints of both levels by mode; the flow of both levels
from the sources to GDS with the project's own floorplan, macro, pin, power,
scan, clock-tree and repair scripts, staged on the content of its inputs;
placed timing at both levels; the scan shift simulation of both levels on
the routed databases; flat timing across both levels with every slice's
parasitics read in place; the own target checks of
`scripts/check_targets.py` and `scripts/check_ir_split.py`, which pass on
both final databases; the hand-off target.
The slice passes every sign-off check except slack, slew and mutants. The
top passes equiv, rtl, gatesim, crossings, exceptions, macros, routing,
lvs, ir, mutants and the rest, except the items below.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Slice setup at SS (-107.5 ps, 153 endpoints): the late-bit compare of the
  wheel's pop takes about 30 gates after the bank read and needs a pipeline
  change, which the frozen RTL takes only with the sign-off report as its
  reason. 12 pins over the slew limit.
- The top: setup -19.8 ps in func on 13 endpoints, port skew on 3
  registers and one clock pin's slew at TT, and 19 slew misses, the worst
  on slice 2's scan ports, whose port buffers found no row beside the
  slice's east edge. The ECO stage repaired hold and most slew misses, but
  its full reroute cost 5 ps of setup that its repair, run ahead of the
  reroute, cannot see.
- Slice mutants (23 of 30); the survivors that remain are listed with their
  reasons in runs/signoff_second.rst and the bench's records.
- Flat timing fails on the slice's own setup miss and on hold at the slice
  inputs (worst -45.2 ps on `ev_data` of slice 2), which the top's
  sign-off on the slice's timing view does not see. The single rebudget
  from that run has not been made.
- The slice's size (66,171 cells against the planned 24,000). 768 wheel
  slots would save only 3.0% (runs/wheel_slots.rst).

## Building and testing

The test command, which the landing checks run:

    make ci

It runs, five at a time, the reference models' self-tests, the time-window
model checks and the bench at 768 and 1,536 wheel slots, the four-state reset
check (the RTL as Yosys elaborates it, in Icarus), `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants` at both levels,
the slice flow through global placement, `signoff run --early` on the
slice's placed database and on the top's netlist, and
`scripts/check_floorplan.py` on the slice. It took 1,354 s (23 minutes) on a clean clone of commit 96fa425 on this machine.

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
