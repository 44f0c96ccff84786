Sixth sign-off runs: the slice's slew split and the top's end-cap patches
=========================================================================

Release 1.0 failed the slice's electrical check on the 102 loads of one net
and the top's routing and DRC checks in its own wiring
(runs/release_1_0.rst). This record separates the cause of the lost end-cap
patches, changes both ECO stages, and gives the sign-off run of both levels
on the new stages.

Where the patches go
--------------------

A scratch OpenROAD session (4 threads) loaded the release top's routed
database ``5_3_fillcell.odb`` and counted the ``RECT`` items of every wire
with ``odb::dbWireDecoder`` after each step:

=========================================== ===============
Step                                        End-cap patches
=========================================== ===============
``load_design``                             28,522
``extract_parasitics``                      0
``read_spef`` per corner, then the SDC      0
``global_route -start_incremental``         0
``repair_design``                           0
``repair_timing -setup`` (30 iterations)    0
=========================================== ===============

The extraction alone drops every patch: it writes the wires again in
memory. ``repair_timing`` is not needed for the loss, so the reading of
runs/signoff_fifth.rst is corrected, and the two causes are now separated.
The ECO guard test shows the same on the flow's ``gcd`` example (below).

Changes to the ECO stages
-------------------------

Commits 382694b, 0d16e98 and 01bf2ed:

- The rounds of both levels are in one table (``flow/scripts/eco_round.tcl``),
  each with its input, output and mode: ``split``, ``repair``
  (``repair_timing`` with the given moves) or ``swap`` (the own loop of
  flavour swaps on extracted wires). The slice runs split, then repair with
  ``vt_swap,sizeup``, then swap. The top runs ``eco.tcl`` (repair with
  buffers and every signal net routed again), then repair with
  ``vt_swap,sizeup``.
- Split (``eco_choose.tcl``): the load pins over 272 ps (the 320 ps limit
  less the flow's slew margin of 15%) at either corner, on the session's
  own extraction. For each such net, the farther half of its loads from the
  driver goes on a ``BUFx12f_ASAP7_75t_L`` placed at their centroid. The
  apply session (``eco_apply.tcl``) inserts the buffers with
  ``insert_buffer -load_pins``, legalizes them with every other cell
  locked, and routes the split nets and the new ones again.
- ``eco.tcl`` is the top's round 1 only, and writes ``5_4_eco_1.odb``
  straight after its full reroute, before any further extraction. Its
  second round (sizes and swaps) now runs in the choose and apply sessions,
  as the slice's does.
- The apply session reads the parasitics before the SDC as well as after
  it. The top's SDC takes its port budgets from the mean clock arrival when
  it is read; read after the SDC only, the top's round 2 reported +39.8 ps
  setup and +2.9 ps hold where its choose session read +23.3 and +13.2 on
  the same database.
- Guards (``eco_patches.tcl``) shared by both levels: fewer than half the
  loaded database's end-cap patches in the one to write stops the stage
  (FLW-1016), and so do changed wires on more than 1% of the nets off the
  list (FLW-0993). That rule used to stop the stage at more changed
  neighbours than rerouted nets, and the split round changed 17 neighbours
  beside its 10 rerouted nets, which is no write-back of the block.
  ``eco.tcl``'s messages moved to FLW-1000 to FLW-1004, off the apply
  session's numbers.
- ``make eco_guard_selftest`` (tests/eco_guard) now also runs both new
  guards on the routed ``gcd`` after an extraction. Both stop it::

      ok eco_route_guard: [ERROR FLW-0995] ECO: 10 routing violations left after the reroute
      ok eco_neighbour_guard: [ERROR FLW-0993] ECO: 431 of the 443 nets off the list changed their wires, more than 1%
      ok eco_patch_guard: [ERROR FLW-1016] ECO: 0 end-cap patches left of 507: the wires were written again without them

Trial of the top's new rounds
-----------------------------

Before the run, the top's three ECO sessions ran on a scratch copy of the
release top's routed database (6 threads, beside the slice's first split
trial): round 1 read +22.7 ps setup and -11.5 ps hold before its repair and
+24.7 ps / +12.7 ps after its reroute (0 routing violations, 69 cells new,
resized or moved, 138 nets touched), and its database holds 28,692 end-cap
patches against the routed database's 28,522. Round 2 found no path under
its 5 ps margin and changed nothing. The trial's databases were not signed
off.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
01bf2ed, its build folder a copy of the release run's flow results
(``shaper_slice`` and ``smilax_shp`` only), on 8 flow threads a level and 6
sign-off threads for the slice beside the top's flow. Every slice stage up
to the route was kept by its content stamp, since its inputs are those of
release 1.0; the slice's ECO, final stage and views ran again. The new
timing views differ from the release's (cell area 17,146.5 against
17,145.3 um2, arcs by a fraction of a ps), so the top ran again from its
floorplan; its synthesis was kept.

The slice's first sign-off in the run failed only on its open-item row
(``pending/*: nothing fails under the pending row shaper_slice:electrical:
remove the row``). The clone moved to commit 47fa9ea, which removes that
row and the top's three rows and changes nothing else, and the slice's
sign-off ran again on the same databases (``signoff run
signoff/shaper_slice.toml -j 6 --record``, 28 minutes) before the top's
sign-off started.

Durations
~~~~~~~~~

================================ ============ =========================================
Step                             Time         Note
================================ ============ =========================================
Slice ECO, three rounds          75 min       split 31, sizes 34, swaps 10
Slice final stage and views      12 min       LEF, then one corner a session
Slice sign-off                   29 min       twice, beside the top's flow
Top flow, floorplan to route     47 min       synthesis kept by its stamp
Top ECO, two rounds              33 min       full reroute in round 1
Top final stage                  7 min
Top sign-off                     52 min       most of it in drc
================================ ============ =========================================

Slice
-----

============================ ============== =========== =========== ===================================
Stage (flow's view)          Setup WNS (ps) TNS (ns)    Hold (ps)   Note
============================ ============== =========== =========== ===================================
Detailed route (extracted)   -47.0          -0.59       +8.1        pessimism removed
ECO round 1, split (applied) -46.7          -0.56       +8.3        5 buffers, 10 nets rerouted
ECO round 2 (applied)        -8.8           -0.011      +8.2        53 swaps, 21 sizes, 54 nets rerouted
ECO round 3 (applied)        +4.7           0.00        +8.2        76 swaps in place
Sign-off                     +4.7           0.00        +7.9        SS setup, FF hold
============================ ============== =========== =========== ===================================

Round 1 found load pins over 272 ps on six nets, on the extraction of the
routed database:

================ ============= =============== ===============================
Net              Pins over     Worst (FF)      Split
================ ============= =============== ===============================
``net22834``     51            351.6 ps        51 of 102 loads, buffer at (98.9, 149.9) um
``net22989``     20            304.7 ps        15 of 30 loads, at (46.5, 56.8) um
``net26386``     12            280.5 ps        14 of 27 loads, at (69.6, 75.8) um
``_001269_``     5             279.9 ps        2 of 4 loads, at (23.7, 104.0) um
``net24301``     1             273.9 ps        39 of 77 loads, at (66.0, 140.4) um
``wdata[35]``    2             under 320 ps    not split: one load (an SRAM pin)
================ ============= =============== ===============================

The last is ``store.bank[0].unit.ram.wdata[35]``, a flop's output with one
SRAM pin as its load, which the round leaves with a warning (FLW-1012).
The split's reroute went from 188 violations to 0 in six iterations and
changed the wires of 17 other nets. On the apply session's own extraction
no pin is over the limit at either corner, and the patches went from
145,469 to 145,494. Round 2 rerouted 54 nets (236 violations to 0, 11
neighbours), round 3 swapped 76 cells in place, and the written database
holds 145,524 patches.

The slice's sign-off (second run) ends::

    PASS  electrical   13 of 13 items passed, 636 s
    PASS  slack        42 of 42 items passed, 640 s
    PASS  routing      6 of 6 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 1690 s
    SIGNOFF PASS shaper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slew is 276.7 ps at SS (``place20886/A``), 255.6 ps at TT and
264.6 ps at FF (``_090819_/A``), against 320. Slack: setup +4.7 ps at SS
(``store.bank[1].unit.ram.macro/rd_out[14]`` to
``scaler.operand_length[13]``, through an SRAM, so an estimate), hold
+7.9 ps at FF (``up_data[22]`` to ``updates.header[22]``), and +1,097 ps
in ``shift``. Clocks: port skew 50.9 ps, clock slew 17.5 ps. IR drop 0.58%
(4.05 mV on VDD), power 95.4 mW of which the SRAMs 72.6 mW (estimates).
Coverage 99.7% of lines and 99.5% of branches, mutants 86.7% (80% in
control), with the same survivors as in release 1.0. Routing, DRC (0
markers on the judged rules, 64 of 320 windows drawn), LVS, parasitics,
equivalence and gate simulation pass. The record check wrote the run's
figures to runs/signoff.csv.

Top
---

The top was built on the slice's views of this run. Its flow read, in ps:

============================ ============== =========== ============================
Stage (flow's view)          Setup WNS      Hold        Note
============================ ============== =========== ============================
Placement                    +4.7           n/a
Clock tree                   +3.6           +19.1
Global route                 +6.8           +19.3
Detailed route (extracted)   +48.3          -15.9       ECO's first reading
ECO round 1                  +48.4          +4.2        40 hold and 2 slew buffers,
                                                        112 nets touched, all rerouted
ECO round 2                  +49.0          +4.2        nothing under the margin
Final report                 +61.1          -0.07       the flow's own report
Sign-off                     +48.2          +4.2        SS setup, FF hold
============================ ============== =========== ============================

Round 1's full reroute left 0 routing violations, and its database holds
28,448 end-cap patches against the routed database's 28,316; round 2
changed nothing and kept all 28,448. The hold repair had reached its 10 ps
margin on the wires estimated before the reroute; the reroute took it to
+4.2 ps. The flow's final report reads 0.07 ps of hold miss on one
endpoint; that report keeps the clock reconvergence pessimism, which the
ECO sessions and sign-off remove, and sign-off reads +4.2 ps.

The top's sign-off ends::

    PASS  routing      6 of 6 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1733 s
    PASS  drc          3 of 3 items passed, 3164 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS smilax_shp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Routing: 0 of 18,332 signal nets open, 0 rule violations, 0 shorts. DRC:
0 missing wires in the GDS and no judged marker on the 541 of 2,701 windows
drawn. Levels: the slice's report of this run says PASS. Slack: setup
+48.2 ps at SS (``qm1_ev_valid`` to slice 1's ``u_port_skid.out_data[7]``),
hold +4.2 ps at FF (slice 0's ``u_qm_port.u_port_skid.skid_valid`` to
``u_link_port.entries[0][9]`` on its scan input), and +894 ps in ``shift`` (the reset's recovery at its synchronizer).
Slew: worst 317.3 ps at SS on ``wire374/A``, 2.7 ps under the limit.
Clocks: port skew 40.9 ps at SS on 296 port registers against 56 ps, clock
slew 27.0 ps. IR drop 1.38% (9.68 mV on VDD), power 423.8 mW with the four
slices and the policy SRAMs (415.6 mW of macros, estimates). Coverage
98.1% of lines and 97.9% of branches, mutants 90% (75% in control). LVS,
equivalence, gate simulation and crossings pass.

Flat timing, scan shift, own checks and hand-off
------------------------------------------------

``scripts/flat_timing.py`` timed both levels' sign-off netlists and
parasitics together, every slice instance with its own SPEF, in ``func``
and ``shift`` at SS and FF, with the single rebudget's port set unchanged
(854 s)::

    session       setup (ps)  hold (ps)  unannotated  no load  missing  partial  port nets  short
    func_slow           6.04      27.23         2732     2732        0        0        424      0
    func_fast         275.13       4.21         2732     2732        0        0        424      0
    shift_slow        712.16      27.23         2732     2732        0        0        424      0
    shift_fast        855.66       4.21         2732     2732        0        0        424      0
    0 slice port paths fail:
    FLAT TIMING PASS: setup and hold met in func and shift at slow and fast, all four placements

The worst setup path over the subsystem, +6.0 ps at SS, lies inside every
slice (``timing_wheel.link2_hit``; the slice alone reads +4.7 ps on its
worst path), and the worst hold, +4.2 ps at FF, is the top's own path that
its sign-off names. Worst slice port per instance in ``func``, in ps:

============== ======================== ======================
Instance       Setup at SS              Hold at FF
============== ======================== ======================
``g_slice[0]`` +60.4 (``ev_data[27]``)  +21.1 (``ev_ready``)
``g_slice[1]`` +70.6 (``ev_data[27]``)  +28.3 (``gr_data[8]``)
``g_slice[2]`` +101.4 (``ev_data[20]``) +20.1 (``up_data[22]``)
``g_slice[3]`` +71.7 (``ev_data[27]``)  +32.1 (``gr_data[8]``)
============== ======================== ======================

The scan shift simulation (``tests/scan_shift/run.sh``) flushed 64 bits
through every chain of both final netlists: the slice's 8 chains of 892 to
898 flops (165 s) and the top's 36 (its own 4 of 92 to 832 flops and the
slices' 32; 599 s), 0 mismatches, ``SCAN PASS``. The own target checks pass
on both final databases: channels 12.00 um, SLVT 17.3% in the slice and
3.3% at the top, pin edges, layers and chains as specified, and the IR
split (VDD 0.579% in the slice and 1.383% at the top, 1.962% in sum; VSS
0.567% and 1.164%, 1.731%).

``make signoff`` ended with exit status 1: its recipe reads the verdict of
the slice's first sign-off, which failed on the stale row alone. The
slice's second sign-off, on the same databases with the row removed, is
SIGNOFF PASS, and the top's sign-off, flat timing, the scan shift
simulation and the own checks of the same run pass. The run took 4 hours
19 minutes from the slice's ECO to the last check.

``make handoff`` on the same build kept every stage by its stamps, wrote
the top's SPEF per corner and collected the views::

    HANDOFF LINK PASS: smilax_shp links with 4 slice netlists and 354468 leaf cells
    HANDOFF PASS: 20 files in /work/r2/build/handoff, sums in MANIFEST

What failed or went unchecked
-----------------------------

- The slice's first sign-off in the run failed on its stale open-item row
  only; the row was removed and the slice's sign-off run again (above),
  outside ``make signoff``, which therefore exited with status 1. The top's
  rows were removed before its sign-off started. No ``make signoff`` run
  has yet ended with status 0 from one commit.
- The top's hold at FF is +4.2 ps, down from the repair's 10 ps margin
  after the ECO's full reroute, and its worst slew 317.3 ps against 320.
  Both pass; neither margin was raised in this run.
- The DRC deck ran on the windows that the sign-off command drew: 64 of the
  slice's 320 and 541 of the top's 2,701. The rest were not checked.
- ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The SRAMs are black boxes taken as their
  LEF pins, and their layout is not in either GDS.
- Every figure through an SRAM (slack on its paths, power, IR drop) is an
  estimate, since the SRAMs have a typical-corner model only.
- Mutants that survive are the same as in release 1.0: in the slice 14,
  24, 25 and 26 of all and 91, 93, 103 and 104 in control; at the top 25,
  26 and 28 of all and 94, 99, 100, 103 and 107 in control.
- The split round chooses its buffer's place from the loads' centroid and
  does not time the result before it applies it; the apply session's own
  extraction and sign-off judged it here.
- The slice's ECO rounds rerun together when any ECO script changes, since
  one stamp covers the stage (75 minutes in this run).
- Two flow messages share the number FLW-0931 (``top_pins.tcl`` and
  ``flow_checks.tcl``).
- A comment in the wheel still describes the grant register's inputs as it
  was before the late flag moved, and bits 9 to 0 of the wheel's
  ``pop_return_time`` are unused (a lint warning only).
