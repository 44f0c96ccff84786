Top, second routed run
======================

Run: ``make top_final`` from the floorplan on, with the flow of commit
c834fdb, the RTL of commit b6c408d (d32d5a5 with the simulation checks
guarded by a reset flag; the netlist is unchanged), the slice views written
from the routed slice one corner a session, and 8 threads. The first routed
top (top_route_first.rst) had been placed on the views of the slice's tree
stage, had a policy SRAM on the ctl_clk tree, 16 DRC violations and 7
supply shorts at the notch, 60 slew misses and 4.46% of IR drop. This run
rebuilds it with the fixes for those. It skipped the ECO stage, which was
then run on a copy of the routed database with the flow of commit 0f6517c
(ECO round, below). The table's last row is the final database without the
ECO.

=================== ========== ========== ========= ========= ======= ==========
Stage               WNS (ps)   TNS (ns)   Hold (ps) Overflow  DRC     Runtime
=================== ========== ========== ========= ========= ======= ==========
Placement           +1.5       0          n/a       n/a       n/a     8.4 min
Clock tree          -12.6      -0.013     +19.1     n/a       n/a     2.2 min
Global route        +4.9       0          +19.7     0         n/a     3.2 min
Detailed route      n/a        n/a        n/a       n/a       0       22.6 min
Final (extracted)   -14.7      -0.023     -14.5     n/a       0       8 min
=================== ========== ========== ========= ========= ======= ==========

The tree took 463 port skew buffers and left the slices 0.4 ps from the
mean of the queue manager port registers (-8.7 ps slow, +9.5 ps fast).
Hold repair added 2,708 buffers after the tree and 220 at global route.
All four policy SRAM clock pins now sit on core_clk leaves::

  [INFO FLW-0971] 4 SRAM clock pins on register leaves, 4 of them on their own leaf buffers
  [INFO FLW-0985] top ports after: slices later by 0.4 ps (slow -8.7, fast 9.5)

Power grid
----------

The first top's drop sat entirely at the slices: the drop analysis feeds a
slice's 95 mW at the centre of the slice, and the M7 straps of 10.8 um pitch
and the M8 straps of 21.6 um pitch above it were too sparse. Trials of
variants of ``flow/scripts/top_pdn.tcl`` on this floorplan, with the
slices' and the SRAMs' power and the sign-off layer resistances, gave:

=========================================================== ===========
Grid                                                        Worst VDD
=========================================================== ===========
first grid (M7 10.8 um, M8 21.6 um)                         4.46%
M7 5.4 um, M8 10.8 um                                       2.46%
as above, M7 1.088 um wide                                  2.13%
M7 5.4 um, M8 5.4 um                                        1.95%
M7 5.4 um from the slice grid, M8 10.8 um                   2.00%
M7 5.4 um from the slice grid, M8 5.4 um (chosen)           1.38%
as chosen, M7 1.088 um wide                                 1.24%
=========================================================== ===========

The first grid's trial gave the same 4.46% as its sign-off run, so the trial
stands for the sign-off analysis. The chosen grid gives each slice M7
straps of its own, laid from the slice's origin with a VDD strap over its
centre line, and doubles M8. Wider M7 straps were left out, since they would
take 40% of M7.

Pins and the notch
------------------

The supply shorts and the M5 bends were at the queue manager pins on the
notch's south edge, which stood on M5 across the ends of M5 straps and under
an M6 pair. The M6 pair nearest that edge now lies 0.45 um above it and the
pins skip M5 tracks within 0.2 um of a strap. The slices' scan chain ends
now get pins on the die's south edge below each slice's east edge, where the
slice's scan pins are. Before, they ran from slices 1 and 2 along the die's
2.16 um south margin to the west strip, 200 to 400 um on M2 and M3, and made
most of the 60 slew misses.

ECO round
---------

The ECO stage was run on this routed database. On its own extraction it
found -14.7 ps of setup and -17.4 ps of hold, and repaired them with 33 slew
buffers, 4 Vt swaps and 61 hold buffers. Its first legalization failed on a
buffer placed over a slice (``DPL-0036``), which the script now moves to the
nearest edge outside the block first. The incremental detailed route of the
first attempt, with only the touched nets' wires removed, took guides for
every net and met the old wires::

  Completing 70% with 381659 violations.

and was stopped after 7 minutes. The second attempt (commit 0f6517c, in a
copy of the build, 38 minutes) removes every signal wire and routes all nets
again on their guides. It converged in four passes (3,629, 230, 1 and 0
violations)::

  [INFO FLW-0991] 98 cells new, resized or moved, 202 nets touched
  [INFO FLW-0992] 0 routing violations left after the ECO

==================== ========== ========== ========= =======
Database             WNS (ps)   TNS (ns)   Hold (ps) DRC
==================== ========== ========== ========= =======
Routed, before ECO   -14.7      -0.051     -17.4     0
After ECO            -19.8      -0.087     0.0       0
Final (flow report)  -19.8      -0.087     -3.5      0
==================== ========== ========== ========= =======

The hold misses are gone at the ECO's own extraction, and 3.5 ps remain in
the final report. Setup lost 5 ps in the full reroute, which the setup
repair, run ahead of the reroute with a 5 ps margin, cannot see.

Sign-off of both databases is in signoff_second.rst.
