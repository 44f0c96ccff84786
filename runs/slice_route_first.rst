Slice, first pass past placement (RTL 86c776e)
==============================================

This run took the second placement (slice_place_second.rst) through the
clock tree, global routing and detailed routing, to bring up the flow's later
stages before the RTL changed. The RTL was a snapshot of commit 86c776e and
the flow that of commits 42c9c5b and 8072650. Slack is the flow's own, with
pessimism removal off on the slice, so it reads about 10 ps pessimistic. The
SRAMs have a typical view only, so slack through them is an estimate.

=============== ========== ========== ========= ========== ============================ ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps) Overflow   DRC                          Runtime
=============== ========== ========== ========= ========== ============================ ===========
Clock tree      -247.2     -851.7     +17.4     n/a        n/a                          10.7 min
Global route    -250.4     -965.4     +19.9     0          n/a                          31.5 min
Detailed route  stopped    stopped    stopped   n/a        33,815 after iteration 0,    65 min
                                                           6,156 after iteration 1
=============== ========== ========== ========= ========== ============================ ===========

The tree has 7,365 sinks. The twelve SRAM clock pins are taken off the net
before the tree is built and hung on their own copies of the nearest leaf
buffer after it, so that the macros are clocked with the flops instead of
ahead of them. Hold repair added 3,252 buffers after the tree and 1,225 at
global route.

Two findings shaped the flow. With pessimism removal on, one setup repair
iteration on the slice's tree took 15 s and the stock metrics report ran for
over ten minutes, so the slice's stages now run with it off (0.2 s an
iteration). And detailed routing of this slice needs about 28 GB::

  Out of memory: Killed process 20304 (openroad.bin) total-vm:24164452kB, anon-rss:23645696kB

The first detailed route was killed by the kernel while another large job
ran. The second was stopped in its third iteration to free memory for the
run on the new RTL (slice_route_second.rst), since two slice routes don't fit
in the machine's 47 GB. A slice route must run alone. No GDS came from this
run, and nothing after detailed routing was reached.
