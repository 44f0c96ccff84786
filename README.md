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

![Placed top, four slices and the notch](doc/images/smilax_shp_placed.png)

The picture is the placed top at commit 86c776e, drawn by
`scripts/layout_picture.py`.

**Status: not signed off.** Both levels stop at detailed placement, and
neither meets its placed timing target yet. The figures below come from
commit 86c776e. Every open item stands in [signoff/pending](signoff/pending).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice throughput | at least 595.2 Mpps | 595.2 Mpps | slice bench `+test=workload` |
| Top throughput | at least 2,380.8 Mpps | 2,381.0 Mpps | top bench `+test=workload` |
| Grant latency, uncontended | at most 8 cycles | 8 cycles | top bench `+test=latency` |
| Slice cells | about 24,000, at most 48,000 | 72,356 at synthesis | runs/slice_place_second.rst |
| Top cells (own logic) | about 14,000, at most 28,000 | 9,928 at synthesis | runs/top_place.rst |
| SRAM macros | 52 | 52 (12 a slice, 4 at the top) | synthesis |
| Slice outline | 1.25:1, 53% starting utilization | 197.802 x 158.220 um, 52.9% at floorplan | runs/slice_place_second.rst |
| Top outline | 2:1 with the north-east notch | 735.480 x 367.740 um, notch x > 441.3, y > 183.9 um | runs/top_place.rst |
| Channels between slices | at most 12 um | 11.96 um between the south-row slices, 11.99 um above slice 0 | runs/top_place.rst |
| SLVT share | at most 28% a level | slice 15.9%, top 3.4% | check_floorplan.py |
| Slice placed WNS at SS | no worse than -56 ps (5% of the period) | -226.3 ps | runs/slice_place_second.rst |
| Top placed WNS at SS | no worse than -56 ps | -229.2 ps | runs/top_place.rst |
| Scan chains | 8 a slice, 4 at the top | 8 a slice (916 to 921 flops), 4 at the top (92 to 613 flops) | check_floorplan.py |
| Setup and hold at SS and FF, IR drop, DRC, LVS | sign-off | not run: no routed database | |
| Flat timing in four contexts, rebudget | one rebudget, then met | not run | |

Throughput, latency and cell figures that rest on the SRAMs use the kit's
fakeram views, which have a typical corner only, so they are estimates.

## What is closed and what is open

Closed: the specification, the interface and the review table; the reference
models of both levels; the RTL of both levels at full size; both sign-off
benches, which pass every run on the RTL; the four-state reset check; the
constraints of both levels by mode; the flow of both levels through detailed
placement, with floorplan, macro, pin, power-grid and scan scripts of the
project's own.

Open, each in [signoff/pending](signoff/pending):

- Placed timing at both levels. The slice's worst paths run from the session
  banks' read rows through the pop's pointer chase and the write-queue
  forwarding (runs/slice_place_second.rst). At the top, 11 endpoints fail,
  all on `scan_en`, which is timed in functional mode and fans out to every
  scan flop of the slice (runs/top_place.rst).
- Slice size: 72,356 cells against the planned 24,000, mostly the session
  banks' write queues. 768 wheel slots come nearest the plan but save only
  2.6% (runs/wheel_slots.rst).
- Clock trees, routing, GDS and every layout, timing and deck check of the
  sign-off command; mutants and coverage; the scan shift simulation; flat
  timing and the single rebudget.
- The slice bench with `+test=random +seed=7` fails (a DEPART charged at the
  rate of a RATE update taken one cycle later); it is not among the
  sign-off runs.

## Building and testing

The test command, which the landing checks run:

    make ci

It runs the reference models' self-tests, the time-window model checks and
the bench at 768 and 1,536 wheel slots, the four-state reset check (the RTL as
Yosys elaborates it, in Icarus), `signoff run --only lock,design,bench` at
both levels, the slice flow through global placement, `signoff run --early`
on the slice's placed database and on the top's netlist, and
`scripts/check_floorplan.py` on the slice. It takes about 24 minutes at
8 threads.

The project's own checks were each seen to fail on a bad input: the
four-state check with `tests/xcheck/run +skip_core_reset` (1,629 unknown
control outputs), `scripts/check_floorplan.py` on a database with one bank
turned R180 and `gr_valid` moved to the west edge, and the benches against
stand-ins with planted faults, each caught by a named check.

Other targets: `make slice_abstract` (slice through detailed placement and its
abstract), `make top_place` (the top through detailed placement), `make
mutants`, `make coverage`, and `make signoff` (every check of the sign-off
command at both levels). `build/` may be a link to a cache folder; every
result is rebuilt from committed files.

## Tools

- `signoff` (the project's sign-off command, version 1.6d), which judges both
  levels. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
  /opt/orfs/flow), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
  Verilog 13, KLayout's Python module (`PYTHON_EXE`), Python 3.11 and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | sign-off benches and SRAM simulation models |
| model/ | reference models of the slice and the top |
| tests/ | unit runs and test inputs (tests/cases/) |
| flow/ | flow settings, constraints (flow/sdc/) and scripts |
| designs/, signoff/ | sign-off configurations, locked limits, open items |
| scripts/ | the project's own checks and the layout picture |
| runs/ | run table and run records |
| doc/ | specification, interface, review |
