Slice, second placement
=======================

Run: ``make slice_abstract NUM_CORES=6`` at commit 86c776e. Since the first
placement, the RTL gained the wheel's first-set search (the service pointer
jumps to the first occupied slot up to R), six-entry bank write queues so
that a RATE update never costs an event slot, the shallower event path and
the asynchronously asserted reset synchronizer. Both sign-off benches pass on
this RTL, with 595.2 Mpps at the slice and 2,381.0 Mpps at the top.

==================== ================= =================
Figure               First (9da86df)   Second (86c776e)
==================== ================= =================
Cells at synthesis   60,644            72,356
Die (um)             190.026 x 152.010 197.802 x 158.220
Utilization, placed  54.8%             55.3%
SLVT share, placed   18.2%             15.9%
WNS (SS)             -109.5 ps         -226.3 ps
TNS (SS)             -187.8 ns         -766.0 ns
Runtime              25.4 min          21 min to the abstract
==================== ================= =================

From ``3_detailed_place.rpt``::

  Startpoint: store.bank[4].unit.read_row[2]$_DFFE_PP_
  Endpoint: timing_wheel.cache_valid[1]$_SDFF_PN0_
                                 -226.28   slack (VIOLATED)

The worst path now runs from a bank's read row through the pop's pointer
chase into the wheel's slot-word cache, which the new search made deeper.
The session store's own paths are still next in line. The cell count rose by
11,700, mostly the sixth queue entry in each bank and the search (about 15%
of the slice's cell area). At 72,356 cells the synthesized slice is just over
1.5 times the specification's ceiling of 48,000, which the sign-off size
check allows, so that check will fail until the session store shrinks.

The run decided the next RTL work: a register stage between the bank read
and the slot cache in the pop path (outside the grant-latency path), and a
session store whose queue entries hold fields rather than whole words.
Not run: clock tree, routing, sign-off beyond ``--early``.
