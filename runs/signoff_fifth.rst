Fifth sign-off runs: the slice's open nets and its last setup misses
=====================================================================

The fourth slice failed routing, DRC, LVS and parasitics on 545 open nets
and missing end-cap patches (runs/signoff_fourth.rst). This record finds
where they were lost, fixes the slice's ECO stage, and closes the slice's
last setup misses in that stage.

Where the patches were lost
---------------------------

Each database of the fourth slice was written out as DEF (``write_def`` in
a plain OpenROAD session) and the ``RECT`` items in its nets counted:

=================================== ============
Database                            End-cap patches
=================================== ============
``5_2_route.odb`` (detailed route)  145,517
``5_3_fillcell.odb`` (fill)         145,517
``5_4_eco.odb`` (in-place ECO)      0
=================================== ============

The route stage wrote them all. In the ECO's database every net's wire is
written again as one path (84,170 of 84,213 nets differ in their DEF), and
its DEF is half the size. A fresh session that loads ``5_3_fillcell.odb``,
asks the global router whether it has routes and swaps 500 cells to their
SLVT flavour with ``swapMaster`` keeps all 145,517, so the write-back
happens inside ``repair_timing``. The reading of runs/signoff_fourth.rst,
that the route stage left the opens, was wrong.

Correction (runs/release_1_0.rst): the ECO session that lost the patches
had also run ``extract_parasitics`` before it wrote its database, and the
sign-off command's routing check notes that the extraction drops them. The
fresh session above did not extract, so the loss may come from the
extraction rather than from ``repair_timing``. The fix below holds either
way, since the apply session writes its database before it extracts.

Fix (commit 79f7615): the ECO runs in two sessions. ``eco_in_place.tcl``
(now ``eco_choose.tcl``) chooses the changes and writes them to
``5_4_eco_swaps.txt``, and saves no database; ``eco_apply.tcl`` loads the
routed database afresh and makes them. Guards in the apply session stop
the stage on an unparsed line, an unknown cell or master, a swap that
changes a cell's size (in that version), and any change of a net's wire
entries.

Slice sign-off on the two-session ECO
-------------------------------------

``make signoff`` of commit 4f2aaf3 on the fourth slice's routed database
(stages through fill kept by their content stamps), slice sign-off
``signoff run signoff/shaper_slice.toml -j 6``:

::

    FAIL  slack        41 of 42 items passed, 221 s
        fail setup/func/SS: -0.003852 ns (at least 0), timing_wheel.s_slot[4]$_SDFFE_PN0P_/QN to timing_wheel.link2_hit$_SDFF_PN0_/D; 17 of 15077 endpoints miss, by 0.01835 ns in all
    FAIL  record       19 of 20 items passed, 0 s
        fail wire_length_um: 5.9361e+05, recorded as 5.8108e+05 (within 1.16e+04)
    SIGNOFF FAIL shaper_slice (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS and parasitics now pass on the design; they fail only
because their pending rows name nothing that fails any more. DRC 0
violations, router violations 0, IR drop 0.58%, power 95.4 mW, hold at FF
+8.7 ps, mutants 86.7% (80% in control). The recorded wire length came from
the fourth run, whose wires had lost their patches. Setup misses by 3.9 ps
on 17 endpoints (18.4 ps in all).

The ECO stage's own timing kept clock reconvergence pessimism (the slice's
flow keeps it off for speed) and worked 5% of the endpoints it saw failing
(16 of 328). Working all of them (commit dc3e170) gave 211 swaps and the
flow read -9.1 ps; timed as sign-off times it (an OpenSTA session on the
same extraction, with the pessimism removed), the slice still missed by
2.9 ps on 5 endpoints (6.4 ps in all), led by ``ev_data[26]`` to
``store.bank[2].unit.entry_word[5][18]``, whose cells were SLVT from end to
end. The remaining misses were paths that the stage did not see as the
worst, and paths that only a larger cell could speed up.

Fix (commits bf2ca74 and 9af748d): ``eco_choose.tcl`` times with the
pessimism removed, as sign-off does, and may size cells up as well as swap
flavours. ``eco_apply.tcl`` makes flavour swaps in place, and legalizes
resized cells with every other cell locked (21 cells, 1.7 um of
displacement in all) and reroutes only their nets (incremental global route
on the stored guides, then detailed route, 261 violations after its first
pass and 0 after its sixth). The first such run moved 15 neighbouring
wires, which the guard on untouched nets stopped; that guard now allows as
many changed neighbours as rerouted nets (53).

That round chose 46 swaps and 21 larger cells and read +3.9 ps in its own
session, but -6.8 ps on the rerouted and extracted database (flow view):
the new wires of the resized cells' nets are timed only once extracted, and
an RVT ``OR3x1``/``OA211x2`` pair behind a fanout-19 buffer led the misses
(``ev_data[26]`` into bank 0's write word). A second round (commit 052f753)
on round 1's database, with ``repair_timing`` and flavour swaps alone,
chose 10 swaps that read +3.7 ps in its session and -4.8 ps once extracted:
``repair_timing`` estimates every net that a move touches again, so its own
view is not the extracted one. Round 2 now (commit 200e124) swaps by a loop
of its own on the extracted parasitics: it takes the paths under the 5 ps
ECO margin, swaps every cell on them that has a faster flavour of the same
size, and times again, until none is left. On round 1's database it made
114 swaps in three passes (31 paths, then 1, then 0), and the apply
session read +4.4 ps setup and +8.7 ps hold on its own extraction (flow
view, a development run in a scratch folder).

Each guard of the ECO sessions was seen to fail on a planted input, on the
fourth slice's routed database: an unparsed line (FLW-0990), an unknown
cell (FLW-0991), a swap to a wider cell in the first version (FLW-0992), a
wire destroyed on a net off the list (FLW-0993), a cell moved off the list
(FLW-0998), a cell removed (FLW-0997), the placed database, which has no
global route, given as the routed one (FLW-0996), and a round that does not
exist (FLW-0988). The first real run with new sizes tripped FLW-0993 as
described above. The guard on routing violations left after the reroute
(FLW-0995) cannot be planted on the slice cheaply, since its reroute needs
about 26 GB. ``make eco_guard_selftest`` (``tests/eco_guard/run.sh``) plants
it on the flow's own ``gcd`` example instead: 30 neighbouring cells around
the densest spot of the routed ``gcd`` get the next wider master, and
``eco_apply.tcl`` reroutes their 64 nets with one optimization iteration.
It stops as it should (166 s from an empty folder, 4 threads)::

    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 10.
    [ERROR FLW-0995] ECO: 10 routing violations left after the reroute

With the slice's ten iterations the same list routes clean (41, 10, 7, 0
violations) and the guard lets it pass.

The two rounds ran in full in the release 1.0 run (runs/release_1_0.rst):
57 swaps and 23 new sizes in round 1 and 107 swaps in round 2, with setup
at +4.5 ps and hold at +8.1 ps in the slice's sign-off, and routing, DRC,
LVS and parasitics passing.
