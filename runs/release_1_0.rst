Release 1.0
===========

Release 1.0 is the ``make signoff SIGNOFF_RECORD=--record`` run on a clean
clone of main with an empty build folder (a new link under the cache), on 8
flow threads a level and 6 sign-off threads for the slice beside the top's
flow. It started at commit 200e124. The clone was moved on three times while
the run went on: to 74d7888 before the slice's sign-off, to c09537a before
the top's and to 53f4541 before the top's release run. Those commits change
only the open-item list, records and an own test of the ECO guard. No flow
stage's inputs changed, so the layouts stand for 53f4541, which release 1.0
names. ``signoff run signoff/NAME.toml --release`` then ran at both levels
on the same build, each with its own ``--out``.

Durations
---------

================================ ============ =========================================
Step                             Time         Note
================================ ============ =========================================
Slice synthesis to placement     20 min       66,126 cells at synthesis
Slice clock tree                 6 min
Slice global route               21 min       no overflow
Slice detailed route             62 min       0 violations after the last iteration,
                                              26.6 GB peak
Slice ECO, two rounds            41 min       see below
Slice final stage and views      12 min       LEF, then one corner a session
Slice sign-off                   29 min       beside the top's flow
Top flow                         86 min       synthesis to GDS, beside the slice's sign-off
Top sign-off                     51 min       most of it in drc
Flat timing, scan shift, checks  28 min       flat 13, scan shift 12, own 2
================================ ============ =========================================

The slice's global route read -54.04 ps after hold repair, the same figure
as the fourth slice's (runs/slice_route_fourth.rst).

Slice
-----

============================ ============== =========== =========== ============
Stage (flow's view)          Setup WNS (ps) TNS (ns)    Hold (ps)   Note
============================ ============== =========== =========== ============
Placement                    -54.6          -27.8       n/a         estimated wires at 1.2x
Clock tree                   -72.5          -31.7       +8.3
Global route                 -54.0          -11.9       +4.2
Detailed route (extracted)   -47.0          -0.59       +8.1        pessimism removed
ECO round 1 (applied)        -9.0           -0.019      +8.5        57 swaps, 23 sizes, 61 nets rerouted
ECO round 2 (applied)        +3.8           0.00        +8.5        107 swaps in place
Sign-off                     +4.5           0.00        +8.1        SS setup, FF hold
============================ ============== =========== =========== ============

Round 1 chose 57 flavour swaps and 23 larger cells. Its reroute of 61 nets
went from 307 violations to 0 in the router's iterations and changed the
wires of 22 neighbouring nets, within the guard. Round 2's own loop swapped
107 cells in its first pass and found no cell left to swap in its second.

The slice's sign-off ends::

    FAIL  electrical   9 of 13 items passed, 542 s
        fail slew/func/TT: 16 pins over; worst _122073_/B 0.3274 ns (at most 0.32), _122071_/A2 0.3273 ns (at most 0.32)
        fail slew/func/FF: 30 pins over; worst _122073_/B 0.3503 ns (at most 0.32), _122071_/A2 0.3502 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 547 s
    PASS  drc          3 of 3 items passed, 1520 s
    PASS  mutants      2 of 2 items passed, 1751 s
    SIGNOFF FAIL shaper_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: routing, DRC (0 markers on the judged rules),
LVS, parasitics, slack (setup +4.5 ps at SS, hold +8.1 ps at FF, shift
+1,097 ps), clocks (port skew 50.7 ps, clock slew 17.9 ps), IR drop 0.58%
(4.1 mV), power 95.4 mW of which the SRAMs 72.6 mW (estimates), coverage
99.7% of lines and 99.5% of branches, mutants 86.7% (80% in control). The
record check wrote the run's figures to runs/signoff.csv.

Slew at TT and FF
~~~~~~~~~~~~~~~~~

All 30 pins are loads of one net, ``net22834``, which the placement buffer
``place22843`` (``BUFx24``) drives to 102 gates of the wheel's bitmap
select, in a cluster 35 um wide along the slice's north edge. The wire has
21.5 fF and the loads 65.4 fF at FF (37.9 fF at SS), and the far loads see
350 ps at FF, 327 ps at TT and 315 ps at SS, so the slew is set by the
wire's resistance against the load capacitance, which is highest at FF.
The flow's own timing of the routed database before the ECO reads the same
351.6 ps at its fast corner, so the ECO did not cause it (the swap of the
driver from LVT to SLVT in round 2 took it to 350.3 ps). The route stage
repaired slew on the global route's estimate, and the ECO only swaps and
resizes cells, which cannot mend a wire. The fix is a buffer that splits the
net; it needs a new cell and a reroute in the ECO stage, which the stage
does not yet make. The slice's sign-off on the fourth layout with the
first two-session ECO passed this check; why its route differs here is not
found. The item is open (``shaper_slice:electrical``).

Top
---

The top was built on the slice's views of this run (86 minutes from
synthesis to GDS). Its flow read, in ps:

============================ ============== =========== ============================
Stage (flow's view)          Setup WNS      Hold        Note
============================ ============== =========== ============================
Placement                    +6.7           n/a
Clock tree                   +7.5           +18.6
Global route                 +0.5           +20.0
Detailed route (extracted)   +22.7          -11.5       86 hold endpoints
ECO                          +24.7          +12.7       63 hold and 6 slew buffers,
                                                        138 nets rerouted
Final report                 +38.0          +10.0
============================ ============== =========== ============================

The top's sign-off ends::

    FAIL  routing      5 of 14 items passed, 1128 s
        fail rules/Corner_Spacing/M3: 1288 in .../routing/violations.txt: ...
        fail rules/Min_Area/M2: 15328 in .../routing/violations.txt: ...
    FAIL  drc          3 of 7 items passed, 3061 s
        fail rule/V1.M2.EN.2: 13666 of 'enclosure of V1 by M2 on one side : 5nm' ... in smilax_shp ...
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL smilax_shp (not signed off): 25 passed; failed: routing, drc, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The electrical check passes on the design (no pin over the slew limit, so
the ECO's slew margin of 10% cleared the ``wire374`` miss of the fourth
top); it failed only on its stale open-item row, which is now removed.
Slack passes in both modes: setup +25.3 ps at SS and hold +13.2 ps at FF
in ``func``, setup +895 ps in ``shift``. LVS, clocks (clock slew 27.2 ps),
IR drop 1.38% (9.7 mV), power 423.8 mW with the four slices and the policy
SRAMs (415.7 mW of macros, estimates), coverage 98.1% of lines and 97.9% of
branches, mutants 90% (75% in control), gatesim, equiv and crossings pass.

Routing and DRC fail in the top's own wiring, all outside the slice cell:
1,842 corner spacing and 17,590 minimum area misses on M2 to M6 in the
routing check, and 13,666 V1 enclosures by M2 with 1,251 corner spacings in
DRC. Written out by ``odb::dbWireDecoder``, the routed top
(``5_3_fillcell.odb``) holds 28,522 end-cap patches and the ECO's database
none. The top's ECO stage (``eco.tcl``) extracts parasitics, repairs
with ``repair_design`` and ``repair_timing``, reroutes the touched nets and
writes its database, all in one session. The sign-off command's routing
check notes that ``extract_parasitics`` drops the patches, and that matches
every database seen so far: the slice's apply session writes its database
before it extracts and keeps them, and the slice's fourth ECO and this top
ECO extracted first and lost them (runs/signoff_fifth.rst took the loss for
``repair_timing``'s, which ran in the same session as the extraction; no
session has yet extracted without repairing). The fix is the slice's: write
the top's ECO database from a session that has not extracted. It is not
made in this release (``smilax_shp:routing`` and ``smilax_shp:drc``), and
the top's levels check stays open while the slice fails.

Flat timing, scan shift and own checks
--------------------------------------

``scripts/flat_timing.py`` timed both levels' sign-off netlists and
parasitics together, every slice instance with its own SPEF by ``read_spef
-path``, in ``func`` and ``shift`` at SS and FF, with the single rebudget's
port set unchanged (13 minutes)::

    session       setup (ps)  hold (ps)  unannotated  no load  missing  partial  port nets  short
    func_slow            5.4      32.81         2731     2731        0        0        424      0
    func_fast          241.4      13.18         2731     2731        0        0        424      0
    shift_slow        714.72      32.81         2731     2731        0        0        424      0
    shift_fast        852.07      13.18         2731     2731        0        0        424      0
    0 slice port paths fail:
    FLAT TIMING PASS: setup and hold met in func and shift at slow and fast, all four placements

Every driver without parasitics is one without a load, and all 424 slice
port nets are whole. Worst slice port per instance in ``func``, in ps:

============== ======================== ======================
Instance       Setup at SS              Hold at FF
============== ======================== ======================
``g_slice[0]`` +66.5 (``ev_data[27]``)  +19.8 (``ev_ready``)
``g_slice[1]`` +74.5 (``ev_data[27]``)  +25.3 (``gr_data[2]``)
``g_slice[2]`` +93.1 (``ev_data[20]``)  +26.2 (``up_data[22]``)
``g_slice[3]`` +77.5 (``ev_data[25]``)  +36.9 (``gr_data[8]``)
============== ======================== ======================

The worst path over the whole subsystem, +5.4 ps at SS, lies inside slice 1
(``timing_wheel.s_slot[1]`` to ``timing_wheel.link2_hit``; the slice alone
reads +4.5 ps). Flat timing reports the worst internal path of the whole
run, not of each instance.

The scan shift simulation (``tests/scan_shift/run.sh``) flushed 64 bits
through every chain of both final netlists: the slice's 8 chains of 892 to
898 flops and the top's 36 (its own 4 of 92 to 832 flops and the slices'
32), 0 mismatches. The own target checks pass on both final databases:
channels 12.00 um, SLVT 17.3% in the slice and 3.2% at the top, pin edges,
layers and chains as specified, and the IR split (VDD 0.579% in the slice
and 1.383% at the top, 1.962% in sum; VSS 0.567% and 1.164%, 1.731%).
``make signoff`` ended with exit status 1, since neither verdict is SIGNOFF
PASS. The run took 5 hours 28 minutes from synthesis to the last check.

Release runs
------------

``signoff run signoff/shaper_slice.toml --release`` (25 minutes, beside
the top's flow) ends::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL shaper_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with the ones this run wrote
to runs/signoff.csv and found them within 2%.

``signoff run signoff/smilax_shp.toml --release`` (51 minutes, beside flat
timing, the scan shift simulation, the hand-off and a landing check run)
ends::

    FAIL  routing      5 of 14 items passed, 1220 s
    FAIL  drc          3 of 7 items passed, 3100 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL smilax_shp (not signed off): 27 passed; failed: routing, drc, levels; not applicable: frozen, antenna, rebuilt, faults

Electrical passes here, with no open-item row, and routing and DRC fail
with the same counts as in the ``make signoff`` run. Release 1.0 is
therefore not signed off at either level.

Hand-off
--------

``make handoff`` on the same build kept every stage by its stamps, wrote
the top's SPEF per corner and collected the views (5 minutes)::

    HANDOFF INPUTS PASS: 15 views present
    HANDOFF LINK PASS: smilax_shp links with 4 slice netlists and 354625 leaf cells
    HANDOFF PASS: 20 files in /work/rel/build/handoff, sums in MANIFEST

The hand-off of release 1.0 therefore comes from the release run's
databases, with the open items above.

What failed or went unchecked
-----------------------------

- The slice fails the slew limit at TT and FF on one net, and the top fails
  routing and DRC in its own wiring (see above). Both are open, so release
  1.0 is not signed off.
- The DRC deck ran on the windows that the sign-off command drew: 64 of the
  slice's 320 and 541 of the top's 2,701. The rest were not checked in
  this run.
- ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The SRAMs are black boxes taken as their
  LEF pins, and their layout is not in either GDS.
- Every figure through an SRAM (slack on its paths, power, IR drop) is an
  estimate, since the SRAMs have a typical-corner model only.
- Equivalence and the RTL check compare with ``scan_en`` and ``scan_mode``
  at 0. The slice's RTL check rests 4 of its 22,358 compare points on
  20,000 random cycles rather than a proof.
- Mutants that survive are listed by the sign-off runs: in the slice 14,
  24, 25 and 26 of all and 91, 93, 103 and 104 in control; at the top 25,
  26 and 28 of all and 94, 99, 100, 103 and 107 in control.
- The loss of the end-cap patches is put on ``extract_parasitics`` by the
  sign-off command's note and by which sessions lost them; no session has
  yet extracted without repairing, so the two causes are not separated by
  a test.
  Correction (runs/signoff_sixth.rst): a session on this run's routed top
  that only extracted lost all 28,522 patches, so the extraction alone
  causes the loss.
- Why the slice's earlier sign-off on the fourth routed layout passed the
  slew check, when this route fails it on the same kind of net, is not
  found.
- The top's ECO (``eco.tcl``) and the slice's apply session
  (``eco_apply.tcl``) use the same message numbers FLW-0990 to FLW-0994
  for different messages, so a log line must be read with its script.
- A comment in the wheel still describes the grant register's inputs as it
  was before the late flag moved, and bits 9 to 0 of the wheel's
  ``pop_return_time`` are unused (a lint warning only).
