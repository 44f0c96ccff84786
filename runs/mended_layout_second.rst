Layout of the mended RTL, second build
======================================

This run builds the slice of the mended RTL again, on a new machine whose
cache held no earlier result, at the commits that add the top's hold round
to the post-route ECO (74167ed, b767d78, 7d244bc). It is ``make
slice_abstract`` in the main checkout, with ``build/`` a link to an empty
folder under the cache, started at 17:11 UTC on 2026-12-30 at ff7040f; the
ECO scripts changed (the three commits) before its ECO stage began, so every
result is what 7d244bc builds. The thread count is pinned at 8. The
landing checks of 7d244bc ran beside its detailed route, and the hold
round's tests on the flow's ``gcd`` example beside its placement.

Outcome: the slice's stages up to its fill repeated the run of cf41158
(runs/mended_layout.rst) to the last digit the flow prints, and its routed
database has the same SHA-1 (aebc324e...). Its ECO stage then repeated that
run's figures as far as it had come when this record was written: round 1
-28.27 ps setup and +9.62 ps hold, round 2 (23 swaps and 2 sizes, 5 nets
routed again and 1 beside them changed) +3.12 ps setup and +9.63 ps hold;
round 3, the final stage and the views were still to come. The top was not
built: it needs the slice's views, and its flow (about 3.5 hours to the end
of its ECO in the run of cf41158) and sign-off do not fit in what was left
of the session. So no figure of the top, and no sign-off of either level,
comes from this run. ``.ci/run`` passed on a clean clone of 7d244bc in
2,124 s.

Slice
-----

============================ ============== =========== =========== ================================
Stage (flow's view)          Setup WNS (ps) TNS (ns)    Hold (ps)   Note
============================ ============== =========== =========== ================================
Detailed route (extracted)   -28.51         -0.082      +9.55       0 violations after the last
                                                                    iteration; SHA-1 aebc324e...,
                                                                    as in the run of cf41158
ECO round 1 (splits)         -28.27         -0.080      +9.62       4 nets split; 9 nets routed,
                                                                    19 beside them changed
ECO round 2 (sizes, swaps)   +3.12          0.00        +9.63       23 swaps, 2 sizes; 5 nets
                                                                    routed, 1 beside them changed
ECO round 3 (swaps)          not run
============================ ============== =========== =========== ================================

ECO round 1 chose the same four splits as the run of cf41158, with the same
worst slews (376.67, 314.27, 281.79 and 278.32 ps).

As in the run of cf41158, round 1's apply session stopped on a pin of the
scan-enable net ``net25125``, and the stage's second session routed that
net again with the touched ones::

    [ERROR DRT-1231] Pin store.bank\[3\].unit.entry_mask\[4\]\[0\]$_DFF_P_/SE does not have access point
    [ERROR FLW-1025] ECO: route stopped on a pin of net25125, which a new session routes again
    [INFO FLW-0993] ECO: net25125 is routed again, since an earlier session's route stopped on one of its pins
    [INFO FLW-0994] ECO round 1: 0 flavour swaps in place, 0 new sizes and 4 split or hold buffers with 9 nets routed again and 19 beside them changed

That second session's route read 220 violations after its first pass
(16 minutes) and 0 after its optimization iterations; the run of cf41158
read 164 after its first. So the two runs' round 1 databases may differ
in their wires, while every figure that the stage prints is the same.

The slice's clock leaf
----------------------

The run of cf41158 read 59.48 ps of clock slew at TT against 60 at
``store.bank[0].unit.entry_word[5][58]``. On this run's routed database
(the same bytes), a session of its own read that flop's leaf,
``clknet_leaf_13_core_clk``: a BUFx12 at (44.17, 58.86) um drives three
flops and one load cell, and this flop stands at (22.41, 66.69) um, 22.8
um west and 7.8 um north of it, where the other two stand within 5 um. It
spans 35.7 um (half perimeter of the pins), the second widest of the
slice's 662 leaves (the widest, ``clknet_leaf_659_core_clk``, 7 flops,
37.1 um). The top splits a leaf whose register lies more than 40 um from
its buffer (CLOCK_LEAF_REACH); the slice has no such limit. Whether the
flop moved after the tree was built, and the wire's own delay, were not
read.

The hold round on ``gcd``
-------------------------

``make eco_guard_selftest`` (``tests/eco_guard/run.sh``) at 7d244bc, on
4 threads: the flow's ``gcd`` example routed, with constraints of the
project's own (``tests/cases/eco_hold/gcd.sdc``: 1,500 ps, inputs 45 ps
after the edge), read -28.55 ps of hold at its worst endpoint. The hold
round at 0 ps of margin listed 19 pins (one with two buffers), and the
apply session made 20 BUFx2 RVT buffers, routed 39 nets again with 0
violations, left 4 nets beside them changed, and read +16.48 ps of hold
and +464.95 ps of setup on its own extraction. Tried first with the inputs
at the edge (0 ps), at 40 ps and then 0 ps of margin, the round listed 35
and 34 pins, more buffers than ``gcd``'s rows could hold (DPL-0036), so the
test's constraints move the inputs to 45 ps. All
five checks of the test passed; the hold round's check failed on an empty
change list (hold stayed at -28.55 ps), and its apply stopped (FLW-0991) on
a hold line whose pin hangs on another net.

Durations
---------

Wall time by stage (``scripts/stage_times.py``):

================================ ============ =========================================
Step                             Time         Note
================================ ============ =========================================
Slice synthesis                  6.0 min
Slice floorplan                  1.8 min
Slice placement                  17.9 min
Slice clock tree                 6.8 min
Slice global route               22.0 min
Slice detailed route             122.5 min    beside the landing checks of 7d244bc
                                              (97.4 min in the run of cf41158)
Slice ECO round 1                87 min       20:08 to 21:35, two apply sessions
                                              (69 min in the run of cf41158)
Slice ECO round 2                63 min       21:35 to 22:38 (56 min in the run of
                                              cf41158)
``.ci/run``                      35 min       19:26 to 20:02, clean clone of 7d244bc,
                                              niced, beside the slice's detailed route
================================ ============ =========================================

What was not run
----------------

- The top's flow from synthesis on, so its ECO with the new hold round has
  not run on the top, and the top's sign-off, flat timing, the scan shift
  simulation, the top's own checks and ``make handoff``.
- The slice's ECO round 3, final stage, GDS and views
  were still running when this record was written, and the slice's
  sign-off at this flow has not run.
