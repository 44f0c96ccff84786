Top, first routed run
=====================

Run: ``make top_final SKIP_ECO=1`` with the flow of commit 92fea58, from the
clock tree on, with the slice views written from the routed slice
(slice_route_second.rst), RTL d32d5a5, on 4 threads. The placement came
from an earlier run of the same RTL with the flow of commit 27ee640, whose
own tree and route were built on views taken at the slice's tree stage and
were dropped when the routed views arrived. The flow's slack is its own, with pessimism removal
on. The top's SRAMs and the slice views of the SRAMs have a typical view
only, so slack through them is an estimate.

=================== ========== ========== ========= ========= ======= ==========
Stage               WNS (ps)   TNS (ns)   Hold (ps) Overflow  DRC     Runtime
=================== ========== ========== ========= ========= ======= ==========
Placement           +0.4       0          n/a       n/a       n/a     n/a
Clock tree          -61.0      -0.18      +18.6     n/a       n/a     3.5 min
Global route        -47.6      -0.10      +20.0     0         n/a     9.4 min
Detailed route      n/a        n/a        n/a       n/a       0       57 min
Final (extracted)   -34.1      -0.05      -0.9      n/a       0       6.7 min
=================== ========== ========== ========= ========= ======= ==========

Two problems were found and fixed on the way. The first detailed route of
the top ended with ``[ERROR DRT-0206] checkConnectivity error`` after 175
warnings such as ``Term qm0_ev_data[14] has no pins on routing grid``. The
queue manager pins had been spread along the notch edges at positions off
the M4 and M5 tracks. They are now moved onto the nearest track, and the
flow's check after global placement fails on any pin off the tracks.

The second was the port skew. After the stock tree the slices were clocked
up to 92 ps (FF) later than the top registers beside them, and 165 (SS) and
213 (FF) of the 296 queue manager port registers lay over the sign-off bound
of 56 ps from the mean. The tree script now buffers each slice's clock pin on
its own, delays the slices onto the latest one, then the registers beside
each slice, then the port registers::

  [INFO FLW-0984] top ports before: 296 registers, slices later by 56.5 ps (slow 65.3, fast 47.8)
  [INFO FLW-0985] top ports after: slices later by -1.4 ps (slow -11.1, fast 8.3)
  [INFO FLW-0983] 380 clock buffers (BUFx4_ASAP7_75t_L) placed for the port skew

A first version of that script delayed registers whose paths run into the
west strip too, and the top's global route then missed by 114 ps
(``u_update_dispatch.link_data``, ``u_qm_port.grant_count``). The version
used here kept the miss at 48 ps.

The die is 725.220 x 362.610 um with the notch at x > 435.1, y > 181.3 um,
smaller than at the first placement because the slice shrank. The
channels are 12.00 um, SLVT is 3.3% of the cells, and the chains hold
612 to 613 flops (three on core_clk) and 92 (ctl_clk), with the slices'
32 chains joined through the top's scan ports (``scripts/check_targets.py``
on 6_final.odb). Hold repair added 2,188 buffers after the tree and 117 at
global route. Not run: the ECO stage.
