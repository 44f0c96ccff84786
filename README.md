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

The picture is the routed top of runs/top_route_third.rst without its fill
and tap cells (the four slices with their twelve macros, the four policy
macros of the west strip, the channels, the notch and the pin edges), drawn
by `scripts/layout_picture.py`.

**Status: not signed off.** The latest full sign-off runs are those of the
fourth layouts (runs/signoff_fourth.rst). The slice, rebuilt against the
rebudgeted ports with a late clock on the length scaler's operand register,
8 um gaps between the session bank pairs on the west edge and an ECO stage
that swaps threshold flavours in place (flow of commits c518dd1 and
4396f9b), meets setup and hold in both modes, but its layout has 545 open
nets and about 11,300 corner spacing misses from its route stage, so it
fails routing, LVS and parasitics and its slack does not stand. The top, built with the flow of c518dd1 on views of the slice taken
before that ECO, passes slack (+51.3 ps setup, +10.1 ps hold), clocks,
LVS, routing and IR, and is down to one pin 1 ps over the slew limit; its
DRC fails only inside the slice placements, from the slice GDS of an
earlier ECO that rerouted every net. Slice 2's chain ends now stand on the
south edge with port buffers, and each `link_port` beside its slice.
Flat timing was last complete on the third runs (runs/signoff_third.rst).
The single rebudget of the slice ports is made (runs/budget_record.csv).
After the RTL freeze at d32d5a5, two changes landed with their sign-off
reports as reasons and a plan review each: the wheel's late flag is decided
a cycle later (09b27ff), and the update link became a credit link with a
stage at each end (d7437d3). Every open item stands in
[signoff/pending](signoff/pending), and every run in
[runs/index.rst](runs/index.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice throughput | at least 595.2 Mpps | 595.2 Mpps | slice bench `+test=workload` |
| Top throughput | at least 2,380.8 Mpps | 2,381.0 Mpps | top bench `+test=workload` |
| Grant latency, uncontended | at most 8 cycles | 8 cycles | top bench `+test=latency` |
| Slice cells | first estimate about 24,000; cells setting 48,000 with a sign-off bar of 72,000; corrected plan about 66,000 | 66,126 at synthesis, 83,073 placed | slice_route_third.rst, signoff_third.rst |
| Top cells (own logic) | about 14,000, at most 28,000 | 9,928 at synthesis | top_place.rst |
| SRAM macros | 52 | 52 (12 a slice, 4 at the top) | synthesis |
| Slice outline | 1.25:1, 53% starting utilization, die at most 30,240 um2 | 194.400 x 155.520 um (fixed), 52.9% at the start; 30,233 um2 | slice_route_third.rst |
| Top outline | 2:1 with the north-east notch, die at most 263,000 um2 | 725.220 x 362.610 um (fixed), notch x > 435.1, y > 181.3 um; 262,972 um2 | top_route_third.rst |
| Channels between slices | at most 12 um | 12.00 um | check_targets.py on the routed top |
| SLVT share | at most 28% a level | slice 16.0%, top 3.4% | check_targets.py |
| Slice setup at SS / hold at FF | slack at least 0 | met / met on the fourth layout, which has 545 open nets from its route stage; -33.5 ps / -1.3 ps on the third | signoff_fourth.rst, signoff_third.rst |
| Top setup at SS / hold at FF | slack at least 0 | +51.3 ps / +10.1 ps, both modes (fourth top, on the slice's views before its ECO) | signoff_fourth.rst |
| Shift mode, both levels | slack at least 0 | setup met at both levels; hold as in func | signoff_third.rst |
| Placed WNS at SS | no worse than -56 ps | slice -71.0 ps on the pessimistic estimate (-47.3 at global route), top +158.6 ps | slice_route_third.rst, top_route_third.rst |
| Static IR drop | slice at most 1.0%, top at most 2.0%, sum at most 3% | slice 0.63%, top 1.38% (VDD) / 1.16% (VSS), sum 2.01% | signoff_third.rst |
| Power, workload activity | reported | slice 95.2 mW (SRAMs 72.6 mW), top 423.3 mW with the four slices (8.5 mW of its own logic) | signoff_third.rst |
| DRC, LVS | clean | slice: routing and LVS fail on 545 open nets and corner spacing from its route stage; top: LVS clean, 51,083 DRC markers inside the merged slice GDS, 0 router violations of its own | signoff_fourth.rst |
| Scan chains | 8 a slice, 4 at the top | 8 a slice (892 to 898 flops), 4 at the top (92 to 832), all 36 flushed in the shift simulation | signoff_third.rst |
| Coverage | 90% of lines and branches | slice 99.7% / 99.5%, top above 97% | signoff_third.rst |
| Mutants | 85% of 30, and 70% of 20 in control | slice 26 of 30 / 16 of 20, top 27 of 30 / 15 of 20 | signoff_third.rst |
| Flat timing in four contexts, rebudget | one rebudget, then met | setup -22.6 ps in each placement (inside the slice), hold +8.3 ps, 0 port paths failing; rebudget made, final flat run not yet | signoff_third.rst |


Figures that rest on the SRAMs use the kit's fakeram views, which have a
typical corner only, so they are estimates.

## What is closed and what is open

Closed: the specification, the interface and the review table, with the
second review's cases and the reviews of both RTL changes after the freeze;
the reference models; the RTL of both levels; both sign-off benches with
coverage above 97% and the mutant bar met at both levels; the four-state
reset check and the update link's unit run; the constraints of both levels
by mode, with the slice's port budget rebudgeted once from flat timing; the
flow of both levels from the sources to GDS, with fixed outlines, a
placement estimate that the slice's sign-off bears out, timing views that
agree with flat timing at the slice ports, an ECO stage with a second
round after its reroute at the top and threshold swaps in place in the
slice; flat timing across both levels; the scan shift simulation; the
hand-off target and the integration notes. On the fourth layouts the slice
meets setup and hold against the rebudgeted ports, the top passes slack,
clocks, lvs, routing, ir and mutants, its `link_port`s stand beside their
slices, and slice 2's chain ends are on the south edge with port buffers
(`scripts/check_targets.py` passes on the top).

Open, each in [signoff/pending](signoff/pending) with its figure:

- The slice's fourth layout has 545 open nets, about 11,300 corner spacing
  misses and 11 M2 shapes missing from the GDS, so routing, LVS and
  parasitics fail and the slice's timing does not stand. The wires come
  from the route stage unchanged (the ECO swaps cells in place), although
  the router counted 0 violations; the cause is not found. Every ECO that rerouted the slice failed
  (runs/slice_route_fourth.rst), the last of them on routing rules (no
  end-cap patches).
- The top's DRC fails only inside the slice placements, on the merged slice
  GDS of that full-reroute ECO; the top was built on the slice's views from
  before its ECO. One top pin is 1 ps over the slew limit (`wire374`, on
  the `scan_en` and `scan_mode` path down the east margin to slice 2).
- Flat timing has not been run on one consistent pair of layouts since the
  third runs, so the final flat run with the rebudgeted set unchanged is
  not made.
- A comment in the wheel still says that the grant register's inputs all
  come from flops, which the late flag no longer does; it is corrected with
  the next RTL change.
- Release 1.0 has not been made.

## Building and testing

The test command, which the landing checks run:

    make ci

It runs, five at a time, the reference models' self-tests, the time-window
model checks, the bench at 768 and 1,536 wheel slots and the update link's
unit run (`tests/link`), the four-state reset check (the RTL as Yosys
elaborates it, in Icarus), one `signoff run --only
lock,design,bench,coverage,mutants` a level, the slice flow through global
placement, `signoff run --early` on the slice's placed database and on the
top's netlist, and `scripts/check_floorplan.py` on the slice. It took 1,283 s (21 minutes) on a clean
clone of commit 4a9608c on this machine, with a sign-off run of the top
beside it for part of the time. The top's mutant run is its longest part
(1,282 s), since every mutant reruns the twelve top bench runs.

`make signoff` builds both levels from the sources to GDS, runs the sign-off
command at both levels, flat timing (`scripts/flat_timing.py`), the scan
shift simulation (`tests/scan_shift/run.sh`) and the own target checks
(`scripts/check_targets.py`, `scripts/check_ir_split.py`), and fails unless
every one passes. `make handoff` collects the hand-off views of both levels
(GDS, LEF, Liberty and SPEF per corner, netlists, the SDC of each mode and
the port budget) with their SHA-1 sums in build/handoff/, and fails if any
is missing. What each file is, and how the slice is placed, powered, clocked
and reset, is in [doc/integration.rst](doc/integration.rst).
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
each seen to fail on stand-ins with planted faults, each new bench test on a
planted fault in a scratch copy of the RTL, `tests/link` on an extra credit,
a dropped credit and a two-entry queue, the floorplan check's new scan pin
places on the last top's placement (38 failures), the slice SDC's budget
source without its file, and `make handoff` on a missing or unsourced
budget, a mismatched GDS, another SDC and netlists with a black box.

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
