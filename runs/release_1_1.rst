Release 1.1
===========

This is the first release 1.1 run to reach the end: commit ed5415b. It did
not make the release. The slice passed sign-off and its ``--release`` run,
but the top failed sign-off on one pin's slew (326.2 ps against 320) and on
one port register's clock skew (56.011 ps against 56), so ``make signoff``
exited with status 1 and no release run was made at the top.

The run is one ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone of that commit, with ``build/`` a
link to a new, empty folder under the cache, on the pinned thread counts (8
flow threads a level, 6 sign-off threads for the slice beside the top's
flow, 12 for the top). It started at 04:54 UTC on 2026-12-27. Nothing was
committed to that clone while it ran, and no stage came from another build.
``signoff run signoff/shaper_slice.toml --release`` ran on the same build
with its own ``--out`` as soon as the make's slice sign-off had ended, and
``make handoff`` on the same databases once the top's final stage was
written. The RTL is the frozen RTL of release 1.0 with the two reviewed
changes (09b27ff, d7437d3); nothing under rtl/ changed for this release.

The machine ran other work beside the slice's route and ECO stages and
beside the top's routes (two layout routes of about 13 GB on 4 threads,
runs/eco1_stand_in.rst), so the durations below are longer than the run
needs alone. The thread counts are pinned, so the results do not depend on
that load.

Before the run
--------------

These changes landed ahead of the release commit, each in its own commit:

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
Slice synthesis to placement     21 min       66,126 cells at synthesis
Slice clock tree                 6 min
Slice global route               21 min       no overflow
Slice detailed route             77 min       0 violations after the last iteration,
                                              beside a 4-thread route of another job
Slice ECO, three rounds          84 min       see below
Slice final stage and views      14 min       LEF, then one corner a session
Slice sign-off                   34 min       beside the top's flow, 08:37 to 09:11
Slice ``--release`` run          40 min       09:11 to 09:52, beside the top's flow
Top flow                         124 min      synthesis to GDS, 08:37 to 10:41
Top sign-off                     55 min       10:41 to 11:36, most of it in drc
Scan shift simulation            18 min       beside the top's sign-off
``make handoff``                 8 min        10:40 to 10:48, from the same databases,
                                              beside the top's sign-off
Flat timing and own checks       19 min       flat 17, own 2
================================ ============ =========================================

Slice
-----

Every stage read as in the clean rebuild of 60e8a9f and in the first
release 1.1 run of 45b1108, to the last digit the flow prints:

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

The placed and clock-tree databases are byte-identical to those of the
first release 1.1 run, and the detailed route's ``5_2_route.odb`` has the
same SHA-1 (e517df9a...) as the two routes of the earlier session, so the
slice's route repeated a third time on this machine at 8 threads. The
global route's database differs in its bytes from the first release 1.1
run's, though its reading and everything after it are the same.

The slice's sign-off ends::

    PASS  drc          3 of 3 items passed, 1758 s
    PASS  gatesim      24 of 24 items passed, 1807 s
    PASS  ir           2 of 2 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2070 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS shaper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack +5.5 ps setup at SS and +8.7 ps hold at FF in ``func``, setup
+1,097 ps in ``shift``; clock slew 17.5 ps, clock skew 63.3 ps, port skew
50.4 ps; IR drop 0.58% (4.05 mV); power 95.4 mW of which the SRAMs 72.6 mW
(estimates, from the typical-only SRAM views); coverage 99.7% of lines and
99.5% of branches; mutants 86.7% (26 of 30), 80% in control (16 of 20);
84,095 placed cells, 59.1% of the core, 593,592 um of wire. DRC ran on 64
of the die's 320 windows.

``signoff run signoff/shaper_slice.toml --release -j 6 --out
build/signoff/release_shaper_slice`` on the same build then ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shaper_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's figures with the ones that the make's
slice sign-off had just written to the clone's ``runs/signoff.csv``.

Top
---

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

So the make's status is 1 and release 1.1 is not made. No ``--release``
run was made at the top, since its sign-off fails.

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

The top's clock leaves on the final database (``scripts/clock_leaves.tcl``):
320 leaves, the farthest register 22.7 um from its leaf buffer
(``clknet_3_5_0_ctl_clk``, 13 sinks over 19.1 um); on ``core_clk`` 19.2 um
(``clknet_leaf_208_core_clk_regs``, 10 sinks over 20.5 um). The tree
stage split four far leaves with two buffer copies (farthest register then
24.1 um). The worst clock pin slew at sign-off is 27.2 ps at TT, where the
clean rebuild of 60e8a9f read 59.1 ps on a leaf that spanned 130 um.



Flat timing, scan shift and own checks
--------------------------------------

Flat timing (``scripts/flat_timing.py``) on the final netlists with each
level's extracted parasitics, all four placements, the rebudgeted port set
unchanged::

    session       setup (ps)  hold (ps)  unannotated  no load  missing  partial  port nets  short
    func_slow           7.18      23.83         2733     2733        0        0        424      0
    func_fast         275.14       3.12         2733     2733        0        0        424      0
    shift_slow        657.88      23.83         2733     2733        0        0        424      0
    shift_fast        816.82       3.12         2733     2733        0        0        424      0
    0 slice port paths fail:
    FLAT TIMING PASS: setup and hold met in func and shift at slow and fast, all four placements

Every unannotated driver is one without a load. The worst slice port of
each instance:

=================== ================================ ==================================
Instance            Setup at SS                      Hold at FF
=================== ================================ ==================================
``g_slice[0]``      +13.2 ps ``ev_data[27]``         +12.4 ps ``gr_data[6]``
``g_slice[1]``      +82.2 ps ``ev_data[27]``         +23.8 ps ``gr_data[8]``
``g_slice[2]``      +58.1 ps ``ev_data[27]``         +34.8 ps ``up_data[22]``
``g_slice[3]``      +26.2 ps ``ev_data[27]``         +3.1 ps ``gr_data[5]``
=================== ================================ ==================================

Over all paths the subsystem has +7.2 ps setup at SS and +3.1 ps hold at
FF, the hold at slice 3's ``gr_data[5]``.

The scan shift simulation (``tests/scan_shift/run.sh``, beside the top's
sign-off) flushed 64 bits through each of the slice's 8 chains (892 to 898
flops, 223 s) and each of the top's 36 chains (92 to 898 flops, 855 s), 0
mismatches: SCAN PASS.

The own target checks passed on the final databases: slice outline
194.400 x 155.520 um (aspect 1.250), starting utilization 52.9%, pins on
the east and north edges, SLVT 17.3%, 8 chains of 892 to 898 flops; top
channels 12.00, 12.00 and 12.00 um, 176 qm pins in the notch, 84 register
pins west and 74 scan pins south, SLVT 3.2%, 3 core_clk chains of 830 to
832 flops and one ctl_clk chain of 92, the 32 slice chains joined through
the top's ports; IR split VDD 0.579% + 1.383% = 1.962%, VSS 0.567% +
1.164% = 1.731% (``check_ir_split.py`` PASS).

``make handoff`` collected the 20 hand-off files from the same databases
(HANDOFF PASS; the flat netlist links with 4 slice netlists and 355,764
leaf cells). Its manifest, with SHA-1 sums, is
``build/handoff/MANIFEST`` of that build; the views are those of a top that
failed sign-off, so they are no release.

The make's status was 1, from the top's verdict alone. ``runs/signoff.csv``
keeps the sixth run's figures: the run wrote its own into the clone, but
they stand for no release.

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

- The top's sign-off failed on slew at ``wire374/A`` (326.2 ps at SS) and
  on the port skew of one qm port register (56.011 ps), so ``make
  signoff`` exited 1 and release 1.1 is not made. This was the first
  release 1.1 run to reach the top's sign-off; the slew fix (a slew round
  in the top's ECO, 2907fe4) and the port skew fix (74e52a3) came after it.
  The whole run is to be made again from a clean build.
- No ``--release`` run was made at the top.
- DRC ran on the windows that the sign-off command drew: 64 of the slice's
  320, 541 of the top's 2,701.
- The SRAM views are typical only, so the slack, power and IR figures
  through them are estimates.
- The durations are longer than the run needs alone: the slice's route and
  ECO and the top's routes ran beside 4-thread routes of the ECO 1 trial
  (runs/eco1_stand_in.rst), and the top's sign-off beside the slew round's
  trial on this run's database.
- CI was not timed on this commit with the machine idle; the landing
  checks time it.

