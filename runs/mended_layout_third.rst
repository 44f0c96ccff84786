Layout of the mended RTL, third build
=====================================

This run builds both levels of the mended RTL at 6ce4a09, whose flow is
7d244bc's (the commits after it are records), on a new machine whose cache
held no earlier result. It is ``make slice_abstract`` in the main checkout,
with ``build/`` a link to an empty folder under the cache, started at
06:32 UTC on 2026-12-31, then ``make signoff``. That make was started at
09:19, once the slice's views were written, and stopped at 09:35 in the
top's global route, so that the sign-off runs would record their figures;
``make signoff SIGNOFF_RECORD=--record`` was started at once on the same
build and kept every finished stage. The thread counts are pinned (8 flow
threads a level, 6 for the slice's sign-off and 12 for the top's). The
slice's ``--release`` run (6 threads, its own ``--out``) ran beside the
top's ECO stage.

Outcome: the slice's stages repeated the runs of cf41158
(runs/mended_layout.rst) and 7d244bc (runs/mended_layout_second.rst): its
routed database has the same SHA-1 (aebc324e...), now on four machines, and
its ECO rounds read the same figures. The slice is signed off from this
run of the head's flow: SIGNOFF PASS, 28 checks, with the figures of the
run of cf41158, which its ``--record`` run wrote again to
``runs/signoff.csv`` without a change. The top repeated the run of
cf41158 to the end of its ECO round 1, and went on into rounds 2 and 3
with 413880f's chooser; its round 4 (hold) took hold to +5.07 ps, and the top's sign-off passed
(see The top and What was not run).

Slice
-----

============================ ============== =========== =========== ================================
Stage (flow's view)          Setup WNS (ps) TNS (ns)    Hold (ps)   Note
============================ ============== =========== =========== ================================
Global route                 -24.61         -0.17       +19.89      as in the run of cf41158
Detailed route (extracted)   -28.51         -0.082      +9.55       0 violations; SHA-1 aebc324e...
ECO round 1 (splits)         -28.27         -0.080      +9.62       4 nets split; 9 nets routed,
                                                                    19 beside them changed
ECO round 2 (sizes, swaps)   +3.12          0.00        +9.63       23 swaps, 2 sizes; 5 nets
                                                                    routed, 1 beside them changed
ECO round 3 (swaps)          +6.43          0.00        +9.63       16 swaps in place
Sign-off                     +6.43          0.00        +9.90       SS setup, FF hold
============================ ============== =========== =========== ================================

Round 1 chose the same four splits, and its apply session stopped on the
scan-enable net ``net25125`` as in both earlier runs; the stage's second
session routed it again with the touched nets (FLW-0993) and ended with 0
violations. The first session's log is overwritten by the second's, which
has the same name, so the stop is known here from FLW-0993 alone.

The slice's sign-off (``make signoff SIGNOFF_RECORD=--record``, 6 threads)
ends::

    PASS  mutants      2 of 2 items passed, 1723 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the run of cf41158: +6.4 ps setup at SS
(``timing_wheel.grant_session[10]`` to
``store.bank[6].unit.ram.macro/wd_in[40]``, through an SRAM's typical-only
view, so an estimate), +9.9 ps hold at FF (``ev_data[23]`` to
``events.queue[2][23]``), clock slew 59.48 ps at TT against 60, port skew
17.2 ps at SS, worst slew 270.2 ps at SS, IR drop 0.56% (3.95 mV), power
94.69 mW (an estimate, from the typical-only SRAM views), 64,961 cells at
synthesis, 595.2 Mpps on the bench's workload. ``git diff`` of
``runs/signoff.csv`` after the run was empty.

The slice's clock leaf
----------------------

The flop with the worst clock slew, ``store.bank[0].unit.entry_word[5][58]``,
was read in each of the placement and tree databases of this run: it
stands at (22.41, 66.69) um from detailed placement on (global placement
left it at (22.41, 66.81)), and the tree stage did not move it. The tree
builder put it on leaf ``clknet_leaf_13_core_clk``, whose BUFx12 it placed
at (44.17, 58.86) um beside the leaf's two other flops and a load cell
(``clkload65``, a CKINVDCx5p33). So the long leaf wire comes from the
builder's clustering, not from a move after the tree.

The top
-------

The top was built on this run's slice views, which the slice's stamps show
unchanged since they were written, 09:12 to 09:18.

============================ ============== =========== ============================
Stage (flow's view)          Setup WNS (ps) Hold (ps)   Note
============================ ============== =========== ============================
Placement                    +3.99          n/a         as in the run of cf41158
Clock tree                   -0.18          +17.22      as in the run of cf41158
Global route                 +0.67          +20.02      as in the run of cf41158
Detailed route (extracted)   -29.91         -21.72      0 violations; as in the run
                                                        of cf41158
ECO round 1                  -6.95          -9.26       every signal net routed
                                                        again; as in the run of
                                                        cf41158
ECO round 2 (splits)         -6.59          -8.91       7 new sizes; 15 nets routed,
                                                        18 beside them changed
ECO round 3 (sizes, swaps)   +12.95         -8.81       1 new size; 3 nets routed,
                                                        4 beside them changed
ECO round 4 (hold)           +11.38         +5.07       5 pins, 6 BUFx2 buffers; 12
                                                        nets routed, 4 beside them
                                                        changed
============================ ============== =========== ============================

Round 2, whose chooser stopped on ``scan_out[31]`` in the run of cf41158,
chose seven nets for a stronger driver, both ``scan_out`` nets among them,
as the hand run recorded there did.

Durations
---------

Wall time by stage (``scripts/stage_times.py`` for the slice; the results'
file times for the top):

================================ ============ =========================================
Step                             Time         Note
================================ ============ =========================================
Slice synthesis                  3.6 min
Slice floorplan                  1.0 min
Slice placement                  8.9 min
Slice clock tree                 4.2 min
Slice global route               13.7 min
Slice detailed route             56.6 min     97.4 min in the run of cf41158
Slice ECO                        71.1 min     three rounds, round 1 in two sessions
Slice final stage and GDS        4.1 min
Slice views                      6.4 min
Slice sign-off                   28 min       09:35 to 10:03, beside the top's flow
Top synthesis and floorplan      2 min        09:19 to 09:20, first make
Top placement                    10 min       09:20 to 09:30
Top clock tree                   4 min        09:30 to 09:34
Top global route                 6 min        09:35 to 09:41
Top detailed route               33 min       09:41 to 10:14
Top ECO round 1                  28 min       10:14 to 10:42
Top ECO round 2                  35 min       10:42 to 11:17
================================ ============ =========================================

This machine ran the slice's flow in 170 minutes, where the run of
cf41158 took about 300; the results are the same, so the difference is the
machine's speed.

What was not run
----------------

The top's final stage and its sign-off then ran in the same make: the
top's sign-off ended ``SIGNOFF PASS smilax_shp: 29 passed`` and wrote its
figures to ``runs/signoff.csv``. The make itself ended with an error in a
step after the top's sign-off (flat timing, the scan shift simulation or
the own checks); which step, and why, was not read before this record was
written, so none of those is passed. The top's ``--release`` run and
``make handoff`` did not run. The slice's ``--release`` run ended
``SIGNOFF PASS shaper_slice: 29 passed``.
