Slice, first routed run (d32d5a5)
=================================

Run: ``make slice_final`` at commit d32d5a5 on 5 threads, then ``make
slice_views ABSTRACT_SOURCE=6_final`` for the top's views. It is the first
slice run to reach GDS, and the one the first full sign-off run judged
(signoff_first.rst). The flow's slack is taken with pessimism removal off, so
it reads slightly worse than sign-off's. The SRAMs have a typical view only,
so slack through them is an estimate.

=================== ========== ========== ========= ========= ======= ==========
Stage               WNS (ps)   TNS (ns)   Hold (ps) Overflow  DRC     Runtime
=================== ========== ========== ========= ========= ======= ==========
Placement           -21.6      -0.074     n/a       n/a       n/a     8 min
Clock tree          -68.0      -0.50      +17.6     n/a       n/a     4.5 min
Global route        -116.0     -5.44      +20.0     0         n/a     18 min
Detailed route      n/a        n/a        n/a       n/a       0       82 min
Final (extracted)   -124.9     -3.37      +4.2      n/a       0       5 min
=================== ========== ========== ========= ========= ======= ==========

The outline is 194.400 x 155.520 um (1.250:1), smaller than the second
placement's because the cell count fell. The final database holds 185,462
instances: 12 SRAMs, 7,181 flops, 51,222 logic cells and inverters, 23,229
repair buffers, 1,409 clock buffers and inverters, 4,713 tap cells and
97,641 fill cells. SLVT is 14.6% of the standard cells and the eight scan
chains hold 893 to 898 flops (``scripts/check_targets.py`` on 6_final.odb).

Most of the repair buffers are hold buffers: 13,528 after the tree and 330
more at global route. Every SRAM input needs about 50 ps of hold at every
corner, and each scan flop's SI input sits right behind the previous flop's
output. Detailed routing took 25.7 GB and reached zero violations in its
sixth iteration (28,169 after the first, 4,872 after the second).

Setup got worse from the tree to global routing, by 48 ps, and the repair
at global route did not win it back. Sign-off's worst path on the routed
slice runs from a session bank's forward flag into the late-bit compare::

  setup/func/SS: -0.10746 ns (at least 0), store.bank[2].unit.forward[0]$_SDFF_PN0_/QN to timing_wheel.grant_late$_DFF_P_/D; 153 of 15079 endpoints miss, by 1.227 ns in all

The sessions that wrote the routed views printed a mean clock arrival at
the slice's registers of 162.6 ps at SS and 97.5 ps at FF, against 269.6 and
167.6 ps in the views made from the tree stage, whose wires were only
estimated, so the top's tree was built again on the routed views. Both
sets are taken without a driver on ``core_clk``. Sign-off, with the SDC's
driver, reads 293.7 ps at SS (signoff_first.rst).

Not run: the ECO stage (``slice_eco``), which needs the whole machine for its
detailed route and was left for the next run.
