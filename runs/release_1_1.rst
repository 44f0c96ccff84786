Release 1.1
===========

Release 1.1 is commit 74e52a3. One ``make signoff SIGNOFF_RECORD=--record``
on a clean clone of it ended with exit status 0 after 5 h 42 min: SIGNOFF
PASS for ``shaper_slice`` (28 checks) and for ``smilax_shp`` (29), flat
timing passing in all four placements with the rebudgeted port set
unchanged, the scan shift simulation and the own target checks passing.
``signoff run --release`` then gave SIGNOFF PASS for the slice (29 checks)
and for the top (30 checks), each with its own ``--out`` on the same
build, and ``make handoff`` gave HANDOFF PASS from the same databases.

This is the second release 1.1 run. The first, of ed5415b, failed at the
top on one slew pin and one port register's clock skew; it is described at
the end, with the cause of both misses, their fixes and the trial of the
fixes.

The run
-------

The clone of 74e52a3 had ``build/`` as a link to a new, empty folder under
the cache, and the thread counts are the pinned ones (8 flow threads a
level, 6 sign-off threads for the slice beside the top's flow, 12 for the
top). It started at 12:56 UTC on 2026-12-27 and ended at 18:38. Nothing
was committed to that clone while it ran (its ``runs/signoff.csv`` is the
file that ``--record`` rewrote), and no stage came from another build.
``signoff run signoff/shaper_slice.toml --release -j 6 --out
build/signoff/release_shaper_slice`` ran on the same build as soon as the
make's slice sign-off had ended, beside the top's flow; ``make handoff``
ran once the top's final stage was written, beside the top's sign-off; and
``signoff run signoff/smilax_shp.toml --release -j 12 --out
build/signoff/release_smilax_shp`` ran after the make had ended. The RTL is
the frozen RTL of release 1.0 with the two reviewed changes (09b27ff,
d7437d3); nothing under rtl/ changed for this release.

Other work ran on the machine beside the run: until 15:20 the trial of the
port skew fix (a top flow on 7 threads and flat timing, last section), from
12:58 to 13:44 the ECO 1 design's coverage and mutants (4 threads), and
from 15:20 the ECO 1 stage's trials (4 threads, about 13 GB in their
routes; runs/eco1_stand_in.rst). The durations below include that load; the
results do not depend on it, since the thread counts are pinned.

Before the run
--------------

Since the first run, of ed5415b, two flow changes landed, each with that
run's failure as its reason:

- 2907fe4: the top's ECO has a slew round on round 1's rerouted wires, with
  the top's slew margin (288 ps): multi-load nets are split, a buffer that
  drives one long load over the limit takes ``BUFx24`` SLVT (FLW-1017), and
  the tree's own nets are left to the tree (FLW-1018).
- 74e52a3: the top's port registers' skew chains are judged at both
  corners after the tree, and trimmed on the extracted wires in the ECO's
  first round (``top_port_skew.tcl``, ``eco_port_skew.tcl``).

Nothing else under flow/, signoff/, scripts/ or rtl/ changed between the
two runs. Ahead of the first run, and so in this one too:

- The top's clock tree gives registers more than 40 um from their leaf
  buffer a copy of that buffer, fed from the leaf's input net and placed at
  their centre (``CLOCK_LEAF_REACH`` in the top's settings, a92a2f7). A
  clean rebuild of 60e8a9f had left one BUFx12 leaf under the notch driving
  three registers spread over 130 um, whose farthest clock pin read 59.1 ps
  of slew against 60.
- Flow message numbers: the top's pin placement error became FLW-0933 and
  the port skew's FLW-0987 to 0989 became 0977 to 0979 (584ce3c).
- ``tests/time_wrap`` runs the slice across the wrap of ``now`` at 2^29
  cycles and across bit 15 of the slot count, checked against the reference
  model, whose late bit for a grant before E was corrected on the way
  (cd9d215). Review row C4 now names it.
- Bench tests for the survivors and the two faults that escaped: the slice
  bench's ``rate_meet`` (bc28200) and the top bench's ATM cell edge in the
  profile test and ``bank_queue`` (9cf385f).
- The landing checks run the longest checks first, with 6 threads for the
  top's function run and the slice's early run (a96a710, 45b1108), and the
  scan shift simulation of ``make signoff`` runs beside the top's sign-off.

The ECO 1 patches, their bench in the landing checks and their sign-off
configuration (60795d9, 3ba3d0b) change no file that the release's flow or
sign-off reads.

Durations
---------

Times from the logs' last writes (``scripts/stage_times.py``) and the
runs' own clocks:

================================ ============ =========================================
Step                             Time         Note
================================ ============ =========================================
Slice synthesis to placement     22 min       66,126 cells at synthesis
Slice clock tree                 7 min
Slice global route               23 min       no overflow
Slice detailed route             63 min       0 violations after the last iteration
Slice ECO, three rounds          60 min       see below
Slice final stage and views      9 min        LEF, then one corner a session
Slice sign-off                   23 min       beside the top's flow, 15:59 to 16:22
Slice ``--release`` run          28 min       16:22 to 16:50, beside the top's flow
Top flow                         102 min      synthesis to the SPEF, 15:59 to 17:41
Top sign-off                     34 min       17:41 to 18:15, most of it in drc (2,097 s)
Scan shift simulation            13 min       beside the top's sign-off
``make handoff``                 5 min        17:41 to 17:46, from the same databases,
                                              beside the top's sign-off
Flat timing                      12 min       18:15 to 18:27
Own target checks                11 min       18:27 to 18:38
Top ``--release`` run            33 min       18:39 to 19:12, most of it in drc (1,992 s)
================================ ============ =========================================

Slice
-----

Every stage read as in the first run, of ed5415b, and in the clean rebuild
of 60e8a9f, to the last digit the flow prints:

============================ ============== =========== =========== ================================
Stage (flow's view)          Setup WNS (ps) TNS (ns)    Hold (ps)   Note
============================ ============== =========== =========== ================================
Placement                    -54.64                     n/a         estimated wires
Clock tree                   -72.53                     +8.33
Global route                 -54.04                     +4.15
Detailed route (extracted)   -46.46         -0.53       +8.68       pessimism removed
ECO round 1 (splits)         -46.25         -0.52       +8.71       4 nets split, worst load 283.48 ps
                                                                    on ``net22834``; 8 nets routed,
                                                                    10 beside them changed
ECO round 2 (sizes, swaps)   -5.78          -0.012      +8.78       46 swaps, 21 sizes, 53 nets routed,
                                                                    12 beside them changed
ECO round 3 (swaps)          +5.12          0.00        +8.78       106 swaps in place
Sign-off                     +5.50          0.00        +8.72       SS setup, FF hold
============================ ============== =========== =========== ================================

Does the slice's route repeat? The placed and clock-tree databases are
byte-identical to the first run's, and the final DEF (``6_final.def``,
102,712,105 bytes) is identical to the first run's byte for byte, so the
routed layout repeated. The ``.odb`` files from the global route on, and
the GDS, differ in their bytes (the GDS in its header's date); the route
database of the first run had the same SHA-1 (e517df9a...) as the two
routes of the session before it. So on this machine at 8 threads the
slice's detailed route has repeated four times from one ``4_cts.odb``.
Every figure of the slice's sign-off equals the first run's except the
RTL simulation's seconds.

The slice's sign-off ends::

    PASS  mutants      2 of 2 items passed, 1378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack +5.5 ps setup at SS and +8.7 ps hold at FF in ``func``, setup
+1,097 ps in ``shift``; clock slew 17.5 ps, clock skew 63.3 ps, port skew
50.4 ps; IR drop 0.58% (4.05 mV); power 95.4 mW of which the SRAMs 72.6 mW
(estimates, from the typical-only SRAM views); coverage 99.7% of lines and
99.5% of branches; mutants 86.7% (26 of 30), 80% in control (16 of 20);
84,095 placed cells, 59.1% of the core, 593,592 um of wire. DRC ran on the
windows that the sign-off command drew.

``signoff run signoff/shaper_slice.toml --release`` on the same build then
ended::

    PASS  mutants      2 of 2 items passed, 1675 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shaper_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's figures with the ones that the make's
slice sign-off had just written to the clone's ``runs/signoff.csv``.

Top
---

The top was built on this run's slice views:

============================ ============== =========== ============================
Stage (flow's view)          Setup WNS      Hold        Note
============================ ============== =========== ============================
Placement                    +7.42          n/a         after the placement repair
Clock tree                   +1.33          +17.51      4 far leaves split with 2
                                                        buffer copies, 1,972 hold
                                                        buffers; 15 port skew
                                                        buffers taken out again
Global route                 +2.13          +18.70      148 hold buffers, no overflow
Detailed route (extracted)   -17.54         -19.97      TNS -0.19 ns setup,
                                                        -0.20 ns hold
ECO round 1                  +8.17          +8.79       3 port skew buffers out,
                                                        3 slew and 4 hold buffers,
                                                        every signal net routed
                                                        again, 0 violations
ECO round 2 (slew)           +10.75         +8.79       6 drivers to ``BUFx24`` SLVT,
                                                        12 nets routed, 13 beside
                                                        them changed
ECO round 3                  +10.75         +8.79       nothing to change
============================ ============== =========== ============================

The placed top is byte-identical to the first run's (``3_place.odb``); the
clock tree step differs from the first run's by the port skew buffers that
the two-corner rule takes out, and every stage after it differs with it. The flow's own final
report reads +41.90 ps and -2.97 ps on its one-corner read of the SPEF;
sign-off's figures below are the ones that count. The trial of the fix
(last section), at 7 threads from the first run's placed top, read the
same figures as this run wherever it was read: the tree step's, ECO round
1's (-17.54 and -19.97 ps before, +8.17 and +8.79 ps after, the same three
buffers trimmed), sign-off's clocks, electrical and slack checks, and flat
timing.

ECO round 1's port skew trim read the 296 port registers within 41.4 ps of
their mean at slow and 37.7 ps at fast, and took out one skew buffer on
each of three chains (slice 0's qm_gr_valid under
``clknet_leaf_192_core_clk_regs``, and the chains of clusters 18 and 26),
which left those clusters within 12.3 ps of the mean at slow and 22.2 ps
at fast.

The top's sign-off ends::

    PASS  drc          3 of 3 items passed, 2097 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smilax_shp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack +10.4 ps setup at SS (from the input port ``qm1_ev_valid`` into
slice 1's qm port skid) and +8.8 ps hold at FF in ``func`` (setup
+195 ps at TT and +261 ps at FF; ``shift`` setup +842 ps); port skew
33.6 ps at SS (``g_slice[3].u_qm_port.qm_gr_valid``, against 56), 20.6 ps at
TT and 24.6 ps at FF; worst slew 311.9 ps at ``wire374/A`` (against 320);
clock slew 27.3 ps at TT; IR drop 1.38% (9.68 mV); power 424.5 mW with the
four slices and the policy SRAMs (415.6 mW of macros, estimates); coverage
98.5% of lines and 98.5% of branches; mutants 90% (27 of 30), 75% in
control (15 of 20); 19,193 placed cells, 52.9% of the core, 188,024 um of
wire.

The worst clock pin, at 27.3 ps of slew at TT, is the clock of
``g_slice[1].u_link_port.entries[0][28]``, on the leaf
``port_skew_1_0_4_net5520``: one ``BUFx4`` skew buffer at (436.3, 160.1) um
driving 15 registers over 10.1 x 3.5 um. On the final database
(``scripts/clock_leaves.tcl``) the top has 319 clock leaves, and the
farthest register stands 22.7 um from its leaf buffer
(``clknet_3_5_0_ctl_clk``, 13 sinks over 19.1 um); on ``core_clk`` 19.2 um
(``clknet_leaf_208_core_clk_regs``, 10 sinks over 20.5 um).

``signoff run signoff/smilax_shp.toml --release`` on the same build then
ended::

    PASS  drc          3 of 3 items passed, 1992 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smilax_shp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing, scan shift and own checks
--------------------------------------

Flat timing (``scripts/flat_timing.py``) on the final netlists with each
level's extracted parasitics, all four placements, the rebudgeted port set
unchanged::

    session       setup (ps)  hold (ps)  unannotated  no load  missing  partial  port nets  short
    func_slow           7.18       37.5         2733     2733        0        0        424      0
    func_fast          259.1       8.79         2733     2733        0        0        424      0
    shift_slow        671.19       37.5         2733     2733        0        0        424      0
    shift_fast        828.85       8.79         2733     2733        0        0        424      0
    0 slice port paths fail:
    FLAT TIMING PASS: setup and hold met in func and shift at slow and fast, all four placements

Every unannotated driver is one without a load. The worst slice port of
each instance:

=================== ================================ ==================================
Instance            Setup at SS                      Hold at FF
=================== ================================ ==================================
``g_slice[0]``      +40.2 ps ``ev_data[27]``         +13.6 ps ``gr_data[3]``
``g_slice[1]``      +87.1 ps ``ev_data[27]``         +22.2 ps ``gr_data[8]``
``g_slice[2]``      +55.3 ps ``ev_data[27]``         +34.4 ps ``up_data[22]``
``g_slice[3]``      +41.1 ps ``ev_data[25]``         +15.1 ps ``gr_data[5]``
=================== ================================ ==================================

Over all paths the subsystem has +7.18 ps setup at SS, inside slice 0
(``timing_wheel.link2_hit``), and +8.79 ps hold at FF, at the top's scan
input of ``g_slice[0].u_link_port.entries[0][0]``.

The scan shift simulation (``tests/scan_shift/run.sh``, beside the top's
sign-off) flushed 64 bits through each of the slice's 8 chains (892 to 898
flops, 158 s) and each of the top's 36 chains (92 to 898 flops, 601 s), 0
mismatches: SCAN PASS.

The own target checks passed on the final databases (``PASS shaper_slice:
targets met``, ``PASS smilax_shp: targets met``), and the IR split: VDD
0.579% + 1.383% = 1.962%, VSS 0.567% + 1.164% = 1.731%
(``check_ir_split.py`` PASS).

``make handoff`` collected the 20 hand-off files from the same databases
(HANDOFF PASS; the flat netlist links with 4 slice netlists and 355,625
leaf cells). Its manifest, with SHA-1 sums::

    76d147db8c8d187304e06046a2f2f6816d884ef6  budget/budget_record.csv
    b54da7ec71d44535e8523eca3fa754ea964a7b4d  budget/shaper_slice_budget.tcl
    ce2ee6e04a656861707720bc0f69e384320a7915  shaper_slice/shaper_slice.func.sdc
    2307118ad7820e1ef0950f74c213793a58ddf82d  shaper_slice/shaper_slice.gds
    eb6872a0971f63d51983894c831eeb1dae8b2f16  shaper_slice/shaper_slice.lef
    b690b26ecc80c6a9433ba6c306b3c26d4e7daac0  shaper_slice/shaper_slice.shift.sdc
    496b8315d857ed454aea484808ac91ed28c9cec6  shaper_slice/shaper_slice.v
    59656ce92428538343b7b0a87b67ba839af34f9c  shaper_slice/shaper_slice_fast.lib
    e060f8401c4897fb899a88cdd9855b5c074c3a6f  shaper_slice/shaper_slice_fast.spef
    c61436580de29a3f6bd345bd0e889e788dfa89bf  shaper_slice/shaper_slice_slow.lib
    72543cbcfd9f4c7db5047050178a000768392516  shaper_slice/shaper_slice_slow.spef
    d76d6aede5bec79f0c4e24380c4cb1de4c26502e  shaper_slice/shaper_slice_typical.lib
    a11da7a215b430c24f3b1836d1e79aa421d4fb68  shaper_slice/shaper_slice_typical.spef
    bd9699a9cecfac827329f1e651c26990173f261b  smilax_shp/smilax_shp.func.sdc
    ce16da045dac58598cc69d5ba3322f4a6e40eecc  smilax_shp/smilax_shp.gds
    f48613ab2fffa721a1967d27d1a2ce4d7ea811db  smilax_shp/smilax_shp.shift.sdc
    4e26876a4f585dd10e0021d5103b36f419f3e770  smilax_shp/smilax_shp_fast.spef
    3c8ab892dea00caf0b83b635a2278f58d451a060  smilax_shp/smilax_shp_flat.v
    a2f393a0c96e316164668a633ba74d7dcdd593db  smilax_shp/smilax_shp_slow.spef
    3e1da03f27646835021990e336f2d9db2244eb19  smilax_shp/smilax_shp_typical.spef

Mutants that survive
--------------------

The draw is the sign-off command's own, unchanged, and so are the survivors.
Each was traced through the RTL. Three in the slice are equivalent: a
lockstep run of the unchanged slice beside each of them, under all twelve
bench runs, compared every output in every cycle and found no difference.
The others change only cycles that the plan does not fix, so no check of
the bench can hold them to a rule of the plan.

======= ======= ===================================================================
Level   Mutant  Why no check catches it
======= ======= ===================================================================
slice   14      Equivalent. The forced bit only lets a later writer of a cycle
                take entry 5 when entries 0 to 4 are taken and entry 5 is too,
                which needs a seventh entry. The store's room accounting
                (write-backs reserved at their read, room of 2 for a tail and 3
                for an update) never allocates more entries in a cycle than are
                free.
slice   104     Equivalent. ``entry_read[e]`` equals ``merge_valid && merge_index
                == e`` in every reachable state (one-step induction), so
                ``entry_read[2]`` is 1 only while the merge writes entry 2, when
                the drain read is off either way and the port mux takes the merge
                branch first.
slice   103     Equivalent. ``plus_bit`` is read only with ``plus_known`` and no
                link in stage 2 and no step check, and every cycle that the
                mutated branch writes is followed by one that overwrites it or
                clears ``plus_known`` before a read.
slice   24, 26  A partial write-queue entry drains only when a full write hits
                its row, so the queue is one entry shallower. Reads are
                forwarded, so only ``ev_ready`` and the grants under deep
                one-bank traffic move, by a cycle, from edge 17,017 of the
                workload run for 24.
slice   91, 93  A slot bank read or an extra fill in place of a cache hit. The
                grants move by one or two cycles in most runs, within the
                bench's wheel allowances; the plan bounds latency only for
                direct grants.
slice   25      Bit 15 of the slot count, which acts after 2.1 M cycles, beyond
                the bench's 40 s. ``tests/time_wrap`` starts the counters near
                2^15 slots and fails on it.
top     100     Equivalent. ``part_any`` is read only with ``!full_any``, and
                then no valid entry has a full mask, so the stuck term is 1 for
                every valid entry anyway.
top     25      Bit 9 of the wheel's ``r_plus`` in slice 3: the slot number
                wraps early, but the pop decides on ``r_start``, so only the
                overrun flag moves, after about 65,000 cycles.
top     26, 99  Write-queue entries of one bank in slices 2 and 0 that only a
                queue filled to the end reaches; ``+test=bank_queue`` runs 24
                sessions of one bank per slice with rate updates into it and did
                not fill it that far.
top     28      Parking from 767 slots ahead instead of 1,023, which shows only
                as a late grant about 49,000 cycles after a charge.
top     94, 107 A slot bank read in place of a cache hit, one or two cycles on a
                link or a prefetch.
top     103     A pop of slice 2's bank 3 held for a cycle or two while an event
                is claimed.
======= ======= ===================================================================

The planted fault that turned the slice's forward of fresh rate fields off
now fails ``rate_meet``. Turned off only in the cycle in which the update is
written, the forward is covered by the session bank's own forward of that
write, and the lockstep run showed no pin difference, so that form of it is
equivalent. Bit 0 of profile 7's rest count stuck at 0 in slice 3 now fails
the top's profile test, one ATM cell early.

What failed or went unchecked
-----------------------------

- DRC ran on the windows that the sign-off command drew, not on the whole
  of either die.
- The SRAM views are typical only, so the slack, power and IR figures
  through them are estimates.
- The top's setup margin is thin: +10.4 ps at SS, on the input port
  ``qm1_ev_valid`` into slice 1's qm port skid; its hold margin is +8.8 ps.
- The durations include other work on the machine (see The run).
- CI was not timed on this commit with the machine idle.

First run: ed5415b
------------------

The first release 1.1 run to reach the end was one ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone of ed5415b, started at 04:54 UTC
on 2026-12-27. The slice passed sign-off (28 checks) and its ``--release``
run (29), with the figures above, but the top failed sign-off (27 passed;
failed: clocks, electrical), so the make exited with status 1 and no
``--release`` run was made at the top. Flat timing (+7.18 ps setup at SS,
+3.12 ps hold at FF), the scan shift simulation, the own checks and ``make
handoff`` passed. Its top:

The top was built on this run's slice views. Its flow read, in ps, the
same figures as the first release 1.1 run of 45b1108 wherever that run got
to (its tree split four leaves with two buffer copies, farthest register
24.1 um from its leaf buffer; its ECO's first reading was -22.46 ps setup
and -24.42 ps hold):

============================ ============== =========== ============================
Stage (flow's view)          Setup WNS      Hold        Note
============================ ============== =========== ============================
Placement                    +7.42          n/a         after the placement repair
Clock tree                   -1.40          +17.51      4 far leaves split with 2
                                                        buffer copies
                                                        (``CLOCK_LEAF_REACH``),
                                                        1,994 hold buffers
Global route                 -0.24          +18.70      172 hold buffers, no overflow
Detailed route (extracted)   -22.46         -24.42      TNS -0.23 ns setup,
                                                        -0.29 ns hold
ECO round 1                  +6.51          +9.35       4 slew buffers, 62 hold
                                                        buffers, every signal net
                                                        routed again, 0 violations
ECO round 2                  +7.50          +9.35       1 flavour swap in place
Final report                 +15.11         -0.83       the flow's own final timing
============================ ============== =========== ============================

The top's sign-off ends::

    PASS  drc          3 of 3 items passed, 2990 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL smilax_shp (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

and its two failures read::

    FAIL  electrical   11 of 13 items passed, 151 s
        fail slew/func/SS: 1 pins over; worst wire374/A 0.3262 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst wire374/A 0.3262 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed, 420 s
        fail port_skew/func/SS/core_clk: 0.056011 ns (at most 0.056), g_slice[3].u_qm_port.qm_gr_valid$_SDFF_PN0_/CLK at 0.8621, mean 0.8061; 1 of 296 port registers over

Everything else passes: slack (+10.5 ps setup at SS and +9.4 ps hold at FF
in ``func``, the worst setup path from the input port ``qm1_ev_valid`` into
slice 1's qm port skid; ``shift`` setup +830 ps), the clock slew (27.2 ps at
TT against 60 ps), routing, DRC on 541 of the die's 2,701 windows, LVS, IR
drop 1.38% (9.68 mV), power 424.5 mW with the four slices and the policy
SRAMs (415.6 mW of macros, estimates), coverage 98.5% of lines and 98.5% of
branches, mutants 90% (27 of 30), 75% in control (15 of 20); 19,332 placed
cells, 52.9% of the core.

Slew on slice 2's scan_mode branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wire374/A`` is the one load of ``net3912``: the long-wire repeater
``wire3917`` (``BUFx12f``) in the channel above slice 2, at (720.4,
163.2) um, drives 163 um of M3 down the slice's east edge to ``wire374``
(``BUFx6f``) in the die's bottom row at (720.5, 0.4) um, which feeds slice
2's ``scan_mode`` pin at (723.0, 3.7) um. The wire holds 28.5 fF. The pin
reads 326.2 ps at SS, 318.9 at TT and 316.2 at FF; the flow's own
extraction of the final database reads the same 326.2 ps. The same net read
317.3 ps in the sixth run, so it sits at the limit in every run and moves
with the route. No cell can stand between the two buffers (slice 2 and its
halo lie under the whole run), so a repeater cannot halve it. A larger
driver, timed on the same extraction, gives 321.3 ps (``BUFx16f`` RVT),
317.5 (``BUFx24`` RVT), 315.7 (``BUFx16f`` SLVT) and 313.2 ps
(``BUFx24`` SLVT).

The cause is in the top's ECO: round 1 repairs slew on the wires of before
its reroute of every signal net, and nothing after that reroute looks at
slew again (round 2 sizes for timing only). The flow now adds a round on
round 1's extracted wires, as the slice's split round does, with the top's
10% slew margin (288 ps): multi-load nets are split, and a buffer that
drives one long load over the limit takes ``BUFx24`` SLVT; the tree's own
nets are left to the tree. On this run's round 1 database that round
chooses five drivers: ``wire3917`` (326.2 ps) and the four drivers of slice
3's ``scan_in[0..3]`` pins (305 to 387 ps by the flow's view, which holds
the slice's pins to the same 288 ps; sign-off does not report those pins),
and it leaves one clock net with 7 pins at up to 295.9 ps to the tree.
The round was tried on a copy of this run's round 1 database (``5_4_eco_1.odb``)
at commit 2907fe4, with the flow's apply session: 5 new sizes, 10 nets
routed again (67 violations after the first iteration, 0 after the
fifth), 15 released nets beside them changed, end-cap patches kept (29,840
of 29,847), and no pin over 320 ps at either corner on that database's own
extraction, with +7.74 ps setup and +9.35 ps hold. It took 57 minutes
on 4 threads beside the top's sign-off. Round 3 and sign-off were not run
on it.

Port skew of slice 3's qm port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check holds each of the 296 port registers within 56 ps of their mean
arrival at SS. ``g_slice[3].u_qm_port.qm_gr_valid`` arrives at 862.1 ps
against the mean of 806.1: its clock runs through leaf 24 and then five
``BUFx4`` delay buffers (``port_skew_top_43_0`` to ``_4``) that
``top_port_skew.tcl`` placed to bring the qm port registers of slice 3 up to
the slice's late clock. That step aligns group means at the clock tree
stage (the top's ports ended 1.1 ps from the slices there), and the check
holds single registers to the mean of all of them after routing. The clean
rebuild of 60e8a9f read 31.4 ps and the sixth run 40.9 ps on this check; the
leaf reach bound of a92a2f7 changed the tree between those runs and this
one. The miss is 0.011 ps. The step brings the middle of the slow and fast
figures to zero (the slice's tree slows less from FF to SS than the top's),
and its own log shows where that leaves the slow corner: for slice 3 the
lead was 22.8 ps slow and 44.9 ps fast before alignment, and after it the
registers beside slice 3 ran 25.0 ps later than the slice at slow and 20.7
ps earlier at fast (FLW-0981, FLW-0982). The check holds the port
registers at SS to their own mean, so the registers aligned to the latest
slice at SS stand out. A fix has to bound each delay chain against the
slow arrival of all port registers, not only the group's middle; it was
made after this run (next section).

The port skew fix and its trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run's own databases show the cause. Read on sign-off's SS extraction
of the final top, the slice pins arrive 59 ps apart (526.7 to 585.6 ps),
where the tree stage had put them within 9 ps of each other on placement
estimates, and the qm_gr_valid registers are the four latest of the 296
port registers. Segment by segment, the estimate gave the 172 um trunk net
``clknet_1_0_0_core_clk`` 116.6 ps at SS where the routed net reads 74.8,
while the chains of ``BUFx4`` skew buffers read 25.8 ps a buffer estimated
and 25.6 routed. The top's long clock nets carry a non-default rule: the 19
clock nets of 2 or 3 pins whose pins span over 50 um read 19.0 ohm and
0.105 fF a micron of that span routed (sign-off's extraction), against the
estimate's 19.3 ohm/um and 0.172 fF/um on M5. So the
alignment after the tree cannot see the routed clock closely enough, and a
chain aligned on the middle of the slow and fast figures overshoots at the
slow corner. On the routed database before the ECO (``5_3_fillcell.odb``)
the 296 port registers lay within 17 ps of their own mean at both corners,
except three qm_gr_valid clusters at 38.0, 38.0 and 33.7 ps after it.

Commit 74e52a3 makes two changes. After the tree, a skew buffer on a
cluster of the top's port registers stays only where it brings the larger
of the cluster's slow and fast distances from the slices down
(``top_port_skew.tcl``, FLW-1020). After the route, the top's ECO round 1
reads the port registers on the extracted wires at both corners and takes
the last skew buffers out of any chain whose registers are later than the
port registers' mean by more than 20 ps, before its repair and its reroute
of every net (``eco_port_skew.tcl``, ``PORT_SKEW_ECO_LATE``, FLW-1022 to
1024).

The trial ran the top's flow of 74e52a3 from this run's placed top, on
this run's slice views, at 7 threads (the release runs 8), from the clock
tree to the final stage, then sign-off's clocks, electrical and slack
checks alone (``--only``, own ``--out``) and flat timing with this run's
slice sign-off:

- At the tree, 15 of the port registers' skew buffers came out again as
  overshoot; the farthest cluster ended 31.4 ps from the slices at slow and
  32.2 ps at fast, by the estimate.
- ECO round 1 read the port registers within 41.4 ps of their mean at
  slow and 37.7 at fast, and took three buffers out (the chains of slice
  0's, 1's and 2's qm_gr_valid). The round ended at +8.17 ps setup and
  +8.79 ps hold (flow's view); the slew round then sized six drivers, among
  them ``wire3917``.
- Sign-off's checks passed: port skew 33.6 ps at SS
  (``g_slice[3].u_qm_port.qm_gr_valid``, against 56), 20.6 at TT, 24.6 at
  FF; worst slew 311.9 ps at ``wire374/A`` (against 320); setup +10.4 ps at
  SS, hold +8.8 ps at FF; clock slew 27.3 ps at TT.
- Flat timing passed in all four placements with the port set unchanged:
  +7.18 ps setup at SS (inside the slices, as in this run) and +8.79 ps
  hold at FF.

The trial's top is no release: it ran at another thread count and started
from this run's placement. The whole release run is being made again from
a clean build on 74e52a3.

The port skew fix and its trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run's own databases show the cause. Read on sign-off's SS extraction
of the final top, the slice pins arrive 59 ps apart (526.7 to 585.6 ps),
where the tree stage had put them within 9 ps of each other on placement
estimates, and the qm_gr_valid registers are the four latest of the 296
port registers. Segment by segment, the estimate gave the 172 um trunk net
``clknet_1_0_0_core_clk`` 116.6 ps at SS where the routed net reads 74.8,
while the chains of ``BUFx4`` skew buffers read 25.8 ps a buffer estimated
and 25.6 routed. The top's long clock nets carry a non-default rule: the 19
clock nets of 2 or 3 pins whose pins span over 50 um read 19.0 ohm and
0.105 fF a micron of that span routed (sign-off's extraction), against the
estimate's 19.3 ohm/um and 0.172 fF/um on M5. So the
alignment after the tree cannot see the routed clock closely enough, and a
chain aligned on the middle of the slow and fast figures overshoots at the
slow corner. On the routed database before the ECO (``5_3_fillcell.odb``)
the 296 port registers lay within 17 ps of their own mean at both corners,
except three qm_gr_valid clusters at 38.0, 38.0 and 33.7 ps after it.

Commit 74e52a3 makes two changes. After the tree, a skew buffer on a
cluster of the top's port registers stays only where it brings the larger
of the cluster's slow and fast distances from the slices down
(``top_port_skew.tcl``, FLW-1020). After the route, the top's ECO round 1
reads the port registers on the extracted wires at both corners and takes
the last skew buffers out of any chain whose registers are later than the
port registers' mean by more than 20 ps, before its repair and its reroute
of every net (``eco_port_skew.tcl``, ``PORT_SKEW_ECO_LATE``, FLW-1022 to
1024).

The trial ran the top's flow of 74e52a3 from this run's placed top, on
this run's slice views, at 7 threads (the release runs 8), from the clock
tree to the final stage, then sign-off's clocks, electrical and slack
checks alone (``--only``, own ``--out``) and flat timing with this run's
slice sign-off:

- At the tree, 15 of the port registers' skew buffers came out again as
  overshoot; the farthest cluster ended 31.4 ps from the slices at slow and
  32.2 ps at fast, by the estimate.
- ECO round 1 read the port registers within 41.4 ps of their mean at
  slow and 37.7 at fast, and took three buffers out (the chains of slice
  0's, 1's and 2's qm_gr_valid). The round ended at +8.17 ps setup and
  +8.79 ps hold (flow's view); the slew round then sized six drivers, among
  them ``wire3917``.
- Sign-off's checks passed: port skew 33.6 ps at SS
  (``g_slice[3].u_qm_port.qm_gr_valid``, against 56), 20.6 at TT, 24.6 at
  FF; worst slew 311.9 ps at ``wire374/A`` (against 320); setup +10.4 ps at
  SS, hold +8.8 ps at FF; clock slew 27.3 ps at TT.
- Flat timing passed in all four placements with the port set unchanged:
  +7.18 ps setup at SS (inside the slices, as in this run) and +8.79 ps
  hold at FF.

The trial's top is no release: it ran at another thread count and started
from this run's placement. The whole release run is being made again from
a clean build on 74e52a3.

The top's clock leaves on the final database (``scripts/clock_leaves.tcl``):
320 leaves, the farthest register 22.7 um from its leaf buffer
(``clknet_3_5_0_ctl_clk``, 13 sinks over 19.1 um); on ``core_clk`` 19.2 um
(``clknet_leaf_208_core_clk_regs``, 10 sinks over 20.5 um). The tree
stage split four far leaves with two buffer copies (farthest register then
24.1 um). The worst clock pin slew at sign-off is 27.2 ps at TT, where the
clean rebuild of 60e8a9f read 59.1 ps on a leaf that spanned 130 um.



