Release 1.2 run
===============

Release 1.2 was to be release 1.1 with ECO 1, the policy table clear, made
as a layout ECO on the routed top. Its run is one ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone of 8e7a14b with ``build/`` a
link to a new, empty cache folder. It started at 20:38 UTC on 2026-12-27
and ended with exit status 0 at 03:59 on 2026-12-28, after 7 h 22 min.
``make handoff`` then gave HANDOFF PASS with 20 files. The ECO
configuration's ``signoff run --release`` started at 03:42 and was still in
its drc and mutants groups when the machine's session ended, so it gave no
verdict. The build folder was on a machine that has since been replaced,
so the run's logs and databases are gone. The figures below were read from
those logs while the run went on and are not backed by a file here.

Release 1.2 is therefore not made. The mends that followed changed the RTL
of both levels and folded the clear into it, so the next release is a new
layout of both levels, and the ECO stage in eco/ runs at 8e7a14b only.

What the run rebuilt
--------------------

The slice's ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb`` and final DEF,
and the top's ``6_final.odb`` (SHA-1 ea21f1b4...), were byte-identical to
those of the release 1.1 run, so release 1.1 rebuilds exactly on one
machine from an empty build.

========================== ============== ============== ========== ================
Configuration              Setup SS (ps)  Hold FF (ps)   Checks     Verdict
========================== ============== ============== ========== ================
shaper_slice               +5.5           +8.7           28         SIGNOFF PASS
smilax_shp (released top)  +10.398        +8.795         29         SIGNOFF PASS
smilax_shp_eco1            +10.371        +8.794         30         SIGNOFF PASS
========================== ============== ============== ========== ================

The ECO stage
-------------

The stage ran from 01:20 to 03:01 beside the released top's sign-off (52
minutes of layout, 45 of them in the detailed route, then the hold round
and the final writes). It added 181 cells (174 from the change's
synthesis, 14 of them scan flops, and 7 hold buffers), moved none of the
released cells, routed 309 nets again and changed 57 released nets beside
them. Its 6_final.odb was byte-identical to that of the third trial in
eco1_stand_in.rst.

====================================== ================ ================
Figure                                 Released top     ECO'd top
====================================== ================ ================
Setup at SS                            +10.398 ps       +10.371 ps
Hold at FF                             +8.795 ps        +8.794 ps
Worst slew, SS / FF (wire374/A)        311.9 / 310.5 ps 311.9 / 310.5 ps
Port skew, SS / TT / FF                33.6 / 20.6 /    33.3 / 20.3 /
                                       24.6 ps          24.3 ps
Power, workload activity               424.48 mW        424.51 mW
====================================== ================ ================

The change's own worst hold was +23.4 ps at TT and +42.5 ps at SS. The
``[frozen]`` check counted 181 cells added, none removed, resized or
moved, and 382 nets rerouted, with pins, pin order, outline and placement
unchanged. The bench gave a clear of 2,071 cycles, 2,381 Mpps and a grant
latency of 8 cycles. The 14 new flops went into the chain of
``scan_in[1]``, which grew from 832 to 846 flops.

Flat timing of the ECO'd top passed in all four placements with the port
set unchanged, +7.18 ps setup at SS and +8.79 ps hold at FF over all paths.
The scan shift simulation passed on the slice's 8 chains and the top's 36,
and the own target checks passed.

Not done
--------

- The ECO configuration's ``--release`` run gave no verdict.
- The run's records were not written before the machine was replaced, and
  its logs are lost.
