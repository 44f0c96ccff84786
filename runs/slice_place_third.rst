Slice, third placement
======================

The second placement (slice_place_second.rst) missed the clock by 226 ps in
about 45 path families. We grouped the failing endpoints by register and
changed the RTL for each family, then placed again. The RTL is that of
commits ce1a281 (timing) and bc67d89 (area), merged into main as d32d5a5.
The figures below are from ``make slice_final`` at d32d5a5 with MODE=flow,
whose placement stage gave them. Slack is at SS with scan flops, 5% OCV and
the specification's uncertainty, and through the SRAMs it is an estimate.

========================= ================= =================
Figure                    Second (86c776e)  Third (d32d5a5)
========================= ================= =================
Cells at synthesis        72,356            66,171
WNS after placement       -226.3 ps         -21.6 ps
TNS after placement       -766.0 ns         -0.074 ns
Failing path families     about 45          2
========================= ================= =================

The main changes, by path family:

- Session banks. A read finds its write-queue entry in the read cycle, so the
  returned word is merged from flops, and the pop's read decides the port
  last instead of first.
- Pop chase. The wheel decodes the pop's bank against each bank's own
  conditions, and the pop's grant, late bit and relink decision are formed
  one cycle early from the returned word, on registers that lie outside the
  grant-latency path.
- Tail append. An append writes the old tail's next pointer even when that
  tail is popped in the same cycle, which takes the pop off the append path.
- Wheel counters, link stage 2 and the wire-length stage each lost a level
  of logic by keeping a value in a register one cycle ahead.

The area came mostly from dropping the whole-word tail write and the fields
carried only for it, about 2,400 cells in the wheel and 900 in each bank.
Five-entry bank queues and entries holding only the pop's state were tried
and both lost throughput in the workload bench (1,991 and 1,999 events in
3,000 cycles against 2,000), so the six whole-word entries stay.

What was left after the first placement of this RTL (commit bc67d89, its
``3_detailed_place.rpt``, WNS -18.4 ps)::

  Startpoint: store.bank[5].unit.ram.macro
  Endpoint: scaler.operand_length[13]$_DFF_P_
                                 -18.36   slack (VIOLATED)

That path and the late-bit compare (``timing_wheel.grant_late``) are the two
remaining families, four endpoints in all. The slot counts at this RTL are
in wheel_slots.rst. Both sign-off benches pass on this RTL.
