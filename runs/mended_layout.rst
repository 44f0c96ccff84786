Layout of the mended RTL
========================

This run lays out both levels from the RTL with the six mends (cb45c5e,
107c5cd for the slice, f9e824b for the top) and the policy table clear, for
sign-off. It is ``make signoff SIGNOFF_RECORD=--record`` in the main
checkout, with ``build/`` a link to a folder under the cache that was empty
at the first start, and the pinned thread counts (8 flow threads a level, 6
for the slice's sign-off and 12 for the top's). The make was started three
times on the same build; each start kept the stages whose inputs had not
changed:

1. at fd598c4, 17:27 UTC on 2026-12-29: synthesis to detailed route of the
   slice; its ECO round 1 stopped (below) and the make failed at 21:00;
2. at cf41158, 21:24: the slice's ECO (again from round 1), final stage,
   views and sign-off, and the top from synthesis to the start of its
   detailed route, which was stopped at 01:10 on 2026-12-30;
3. at cf41158, 02:38 on 2026-12-30: the top from its global route to its
   ECO stage, which failed at 05:24 (below), and the slice's sign-off
   again (the make always runs it; every figure that it records equalled
   the second start's); the top's sign-off, flat timing, the scan shift
   simulation and the own checks then ran and failed for want of the top's
   final database.

Between the first and the second start only the ECO stage's scripts
changed, so every result is what cf41158 builds. Beside the first start ran
the landing checks on a clean clone of fd598c4 and the top's function run
of ``bank_rates`` on 4 threads. The thread counts are pinned, so results do
not depend on that load.

An earlier run of the slice's stages up to the ECO, on a machine that was
then replaced, lost its build with it. Every stage repeated here to the
last digit the flow prints (the routed database's SHA-1 is
aebc324e...), and its ECO round 1 stopped in the same way.

Outcome: the slice is signed off (SIGNOFF PASS, 28 checks, and SIGNOFF
PASS with ``--release``, 29 checks, on the same build). The top is routed
with 0 violations, but the make failed in its ECO stage: round 1 left
-6.95 ps setup and -9.26 ps hold on its own extraction, and round 2's
chooser stopped on an output port (FLW-1011). So the top has no final
stage, and its sign-off, flat timing, the scan shift simulation and the
top's own checks did not run on this RTL. ``.ci/run`` passed on a clean
clone of cf41158 in 1,997 s.

Slice
-----

============================ ============== =========== =========== ================================
Stage (flow's view)          Setup WNS (ps) TNS (ns)    Hold (ps)   Note
============================ ============== =========== =========== ================================
Placement                    -27.70         -4.09       n/a         estimated wires; release 1.1
                                                                    -54.64
Clock tree                   -8.61          -0.092      +6.84       release 1.1 -72.53
Global route                 -24.61         -0.17       +19.89      317 hold buffers, no overflow
                                                                    (M2 46.7%), 722,990 um
Detailed route (extracted)   -28.51         -0.082      +9.55       0 violations after the last
                                                                    iteration, 583,955 um
ECO round 1 (splits)         -28.27         -0.080      +9.62       4 nets split; 9 nets routed,
                                                                    19 beside them changed
ECO round 2 (sizes, swaps)   +3.12          0.00        +9.63       23 swaps, 2 sizes; 5 nets
                                                                    routed, 1 beside them changed
ECO round 3 (swaps)          +6.43          0.00        +9.63       16 swaps in place
Sign-off                     +6.43          0.00        +9.90       SS setup, FF hold
============================ ============== =========== =========== ================================

Synthesis gave 64,973 cells (64,961 as the sign-off command counts them).
The placed design uses 14,987 um2 (51% of the core), 17,101 um2 (58%)
after the tree and the hold buffers. The detailed route started from 29,708
violations and ended with 0 after the last of its iterations. The flow's
own final report reads -7.05 ps setup and +8.28 ps hold; it reads the
parasitics in one session for both corners, and sign-off's figures, which
the ECO's last extraction matched to the picosecond, are the ones that
count.

ECO round 1 chose four splits::

    [INFO FLW-1013] ECO: split _001809_, 4 pins over 272 ps (worst 376.67 ps): 2 of 3 loads on a buffer at (37.300, 51.165) um
    [INFO FLW-1013] ECO: split net25042, 26 pins over 272 ps (worst 314.27 ps): 22 of 44 loads on a buffer at (25.200, 45.716) um
    [INFO FLW-1013] ECO: split net22713, 20 pins over 272 ps (worst 281.79 ps): 38 of 76 loads on a buffer at (75.253, 143.768) um
    [INFO FLW-1013] ECO: split net22608, 6 pins over 272 ps (worst 278.32 ps): 9 of 18 loads on a buffer at (48.204, 119.055) um

In the first start, its apply session's detailed route stopped at the end
of its first iteration, as it had in the lost run::

    [ERROR DRT-1231] Pin store.bank\[3\].unit.entry_mask\[4\]\[0\]$_DFF_P_/SE does not have access point

The pin belongs to the scan-enable net ``net25125`` (49 pins), which the
ECO does not touch, and the flop lies far from the four split buffers. Why
the router loses that pin's access point beside the net's old wire was not
found. fd598c4 unrouted that net and routed again in the same session; that
second route got past the pin but stalled at 128 violations, 120 of them
on the rerouted nets, and the stage failed (FLW-0995). Since cf41158 the
apply session writes the net's name, ends (FLW-1025), and the stage starts
a new session from the round's input, which unroutes the net with the
touched ones. In the second start that took two sessions::

    [ERROR FLW-1025] ECO: route stopped on a pin of net25125, which a new session routes again
    [INFO FLW-0993] ECO: net25125 is routed again, since an earlier session's route stopped on one of its pins
    [INFO FLW-0989] ECO: 19 of 81401 nets beside the rerouted ones changed their wires
    [INFO FLW-0994] ECO round 1: 0 flavour swaps in place, 0 new sizes and 4 split buffers with 9 nets routed again and 19 beside them changed

The new session's route went from 164 violations after its first iteration
to 0 after its sixth, in 31 minutes. The splits gained little (-28.51 to
-28.27 ps). Round 2 found 21 endpoints under zero, the worst at an SRAM
data input (``store.bank[0].unit.ram.macro/wd_in[23]``), and its 23 swaps
and 2 sizes brought them to +6.51 ps on its own estimate and +3.12 ps once
routed and extracted. Its route (5 nets) took 35 minutes, most of it the
router's first passes over the whole slice. Round 3 swapped 16 cells on 5
paths under its margin, with no routing.

The slice's sign-off ends::

    PASS  mutants      2 of 2 items passed, 3298 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack +6.4 ps setup at SS (``timing_wheel.grant_session[10]`` to
``store.bank[6].unit.ram.macro/wd_in[40]``, through an SRAM's typical-only
view, so an estimate) and +9.9 ps hold at FF (``ev_data[23]`` to
``events.queue[2][23]``) in ``func``; setup +194 ps at TT and +265 ps at
FF; ``shift`` setup +1,108 ps. Clock skew 63.6 ps, port skew 17.2 ps at SS
(at most 56), clock slew 59.48 ps at TT against 60
(``store.bank[0].unit.entry_word[5][58]``; release 1.1 read 17.5 ps), worst
slew 270.2 ps at SS; IR drop 0.56% (3.95 mV); power 94.7 mW, of which the
SRAMs 72.6 mW (estimates, from the typical-only SRAM views); coverage
99.7% of lines and 99.5% of branches; mutants 86.7% (26 of 30), 80% in
control (16 of 20), survivors 15, 25, 26, 27 and control 92, 94, 104, 105;
81,291 placed cells, 58.0% of the core, 583,810 um of wire. DRC ran on 64
of the die's 320 windows, which the sign-off command drew. The bench's
workload gave 595.2 Mpps, 2 late grants at most 61 cycles late (release
1.1: none), and a grant latency of 5 cycles at the slice.

``signoff run signoff/shaper_slice.toml --release`` (6 threads, its own
``--out``) on the same build, 03:33 to 04:24 beside the top's flow, then
ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shaper_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's figures with the ones that the make's
slice sign-off had just written to ``runs/signoff.csv``.

Top
---

The top was built on this run's slice views. Its synthesis, floorplan,
placement and clock tree ran in the second start (00:00 to 00:37), its
global route in both (the second start's was stopped in the detailed
route at 01:10, and the third start ran the route stage again from its beginning):

============================ ============== =========== ============================
Stage (flow's view)          Setup WNS (ps) Hold (ps)   Note
============================ ============== =========== ============================
Placement                    +3.99          n/a         after the placement repair
Clock tree                   -0.18          +17.22      6 leaves split with 2
                                                        buffer copies, 758 port
                                                        skew buffers, 2,210 hold
                                                        buffers
Global route                 +0.67          +20.02      131 hold buffers, no
                                                        overflow, 239,771 um
Detailed route (extracted)   -29.91         -21.72      3,468 violations after the
                                                        first iteration, 0 after
                                                        the seventh; 205,032 um;
                                                        TNS -0.055 ns hold
ECO round 1                  -6.95          -9.26       17 port skew buffers out on
                                                        16 chains, 3 swaps, 66 hold
                                                        buffers, every signal net
                                                        routed again, 0 violations
============================ ============== =========== ============================

Round 1's repair read +35.14 ps setup and +10.04 ps hold on the wires
before its reroute; after the reroute of every signal net and a new
extraction it read -6.95 ps and -9.26 ps, one endpoint each. A report of
that database in a session of its own (the SPEF of round 1's extraction
read for both corners, pessimism removal on) read hold worse than the
stage did, and the difference was not traced. It gave the worst hold paths as input ports into the top's qm port skids at
the slow corner: ``qm0_ev_data[5]`` to
``g_slice[0].u_qm_port.u_port_skid.skid_data[5]`` at -12.94 ps,
``qm0_ev_data[10]`` at -10.70 ps, then ``g_slice[3].u_slice`` to
``g_slice[3].u_link_port.credit`` at -9.26 ps; and the worst setup path
``g_slice[3].u_qm_port.u_transport_skid.out_data[27]`` into slice 3 at
-6.95 ps. The capturing skid register is clocked through five port skew
buffers (cluster 10), 156 ps after the port's reference register at that
corner (early and late derates included). No round after round 1 repairs hold: round 2 treats slew, round 3
swaps and sizes for setup.

Round 2's chooser then stopped::

    [ERROR FLW-1011] ECO: slew violator scan_out[31] is no connected cell pin

Eleven pins read over round 2's 288 ps after round 1's reroute, four of
them over the limit of 320 ps at FF: ``g_slice[3].u_slice/scan_in[3]``
363.8 ps, ``_17858_/B`` 338.9 ps, the output port ``scan_out[31]`` 334.9
ps and ``scan_out[29]`` 322.0 ps. The chooser looked each violator up as a
cell pin, and a port is none, so the stage and the make failed at 05:24.
413880f takes an output port as a load of its net. Run again by hand on
round 1's database with the stage's own commands (outside the stamps), the
chooser picked a BUFx24 SLVT driver for seven nets, both ``scan_out``
nets among them, and left two nets driven by inverters (slice 2's
``gr_credit``, 314.4 ps, and slice 3's ``ev_data[24]``, 292.5 ps)::

    [INFO FLW-1017] ECO: net scan_out[31] has its one load over 288 ps (334.90 ps): driver wire3239 to BUFx24_ASAP7_75t_SL
    [WARNING FLW-1012] ECO: net g_slice\[2\].u_qm_port.slice_gr_credit has 2 pins over the slew limit but no cell driver or one load, not split
    [INFO FLW-0999] ECO round 2: 0 flavour swaps, 0 new sizes and 7 split nets chosen

The same hand run went on into round 2's apply (seven new sizes, their
nets rerouted) and round 3 on that database; they were still running when
this record was written, and their results are not part of it. Since the
chooser changed, the stage reruns from round 1 on the next build.

The top's final stage, its sign-off, flat timing, the scan shift
simulation, the own checks of the top and ``make handoff`` did not run on
this RTL: the make's top sign-off, scan shift, flat timing and own checks
found no ``6_final.odb`` and failed. The slice's own target check passed
(``PASS shaper_slice: targets met (final database)``: outline 194.400 x
155.520 um, SLVT 16.8%, 8 chains of 858 to 862 flops). The top's sign-off
in that make wrote 7 figures (bench and synthesis) to
``runs/signoff.csv``; those rows were put back to release 1.1's, so the
file holds this run's slice figures and release 1.1's top figures.

Durations
---------

Wall time by stage, from the logs' last writes (``scripts/stage_times.py``)
and the make's output:

================================ ============ =========================================
Step                             Time         Note
================================ ============ =========================================
Slice synthesis                  7.5 min      first start
Slice floorplan                  2.1 min
Slice placement                  17.6 min
Slice clock tree                 6.4 min
Slice global route               21.7 min
Slice detailed route             97.4 min     29,708 violations to 0
Slice ECO, first start           67 min       19:53 to 21:00, stopped in round 1
                                              (FLW-0995)
Slice ECO, second start          138 min      21:24 to 23:42; round 1 69 min with
                                              two apply sessions, round 2 56 min,
                                              round 3 13 min
Slice final stage and views      18 min       LEF, then one corner a session
Slice sign-off                   55 min       00:00 to 00:55, beside the top's flow;
                                              again 02:38 to 03:33
Slice ``--release`` run          51 min       03:33 to 04:24, beside the top's flow
Top synthesis and floorplan      3 min        00:00 to 00:03, second start
Top placement                    27 min       00:03 to 00:30
Top clock tree                   7 min        00:30 to 00:37
Top global route                 14 min       02:38 to 02:52, third start (13 min
                                              in the second start)
Top detailed route               80 min       02:52 to 04:12; 3,468 violations to 0
Top ECO round 1                  70 min       04:12 to 05:22, every signal net routed
                                              again
Top ECO round 2, choose          2 min        stopped at 05:24 (FLW-1011)
``.ci/run``                      33 min       04:45 to 05:18, clean clone of cf41158,
                                              niced, beside the top's ECO
================================ ============ =========================================

What was not run
----------------

- The top's ECO rounds 2 and 3 inside the stage, its final stage, GDS and
  SPEF, and its sign-off (the make's sign-off of the top ran and failed
  for want of ``6_final.odb``).
- Flat timing in all four placements, the scan shift simulation of either
  level, and the top's own target checks and IR split: each ran and
  failed for want of the top's final database.
- ``make handoff`` and a ``--release`` run of the top.
- No leaf of the slice's clock tree was looked at for its 59.48 ps of
  clock slew (the limit is 60 ps at TT).
