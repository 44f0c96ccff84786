Fourth sign-off runs
====================

Full runs of the sign-off command, each with ``--record``, on the fourth
layouts:

* Slice, ``signoff run signoff/shaper_slice.toml -j 4 --record``, on the
  layout of runs/slice_route_fourth.rst with its in-place ECO (flow of
  commits c518dd1 and 4396f9b). A run on the earlier ECO with a full
  reroute is summarised there.
* Top, ``signoff run signoff/smilax_shp.toml -j 8 --record``, on a top built
  with the flow of c518dd1 against views of the routed slice taken before
  the slice's ECO (a development run made outside the stamped make rules,
  so that the top could run beside the slice's ECO). Its final GDS merged
  the slice GDS of the full-reroute ECO.

Neither is a sign-off of one commit: the top's views and merged slice GDS
are not those of the slice run above.

Correction (runs/signoff_fifth.rst): the route stage did write its
patches. The routed database (``5_2_route.odb``, ``5_3_fillcell.odb``) holds
145,517 of them; the ECO's session lost them all, since inside
``repair_timing`` the wires of the whole block were written again as plain
paths. The reading below that the route stage left the opens is wrong.

Slice
-----

::

    FAIL  lvs          5 of 7 items passed
        fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 20.637 um, on M2 at 152.754 42.777 um, ...
        fail opens: 545 of 84213 nets open: _007149_ (place26044/A on M1 at 124.776 54.882 um does not reach _065190_/A), ...
    FAIL  parasitics   0 of 3 items passed
        fail SS: 545 of 84170 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row shaper_slice:slack: remove the row
    FAIL  routing      4 of 21 items passed
        fail opens: 545 of 84211 signal nets open: _007149_ (place26044/A on M1 at 124.767 54.945 um does not reach _065190_/A), ...
        fail rules/Corner_Spacing/M3: 7996 in .../routing/violations.txt: _000001_ and net22462 at 139.131 77.895 um, ...

Setup and hold now pass in both modes at every corner: the late operand
clock, the gaps in the west bank stack and the in-place threshold swaps
close the slice against the rebudgeted ports. But 545 nets are open in the
layout, and the slack of those nets rests on no parasitics, so the timing
figure does not stand. The ECO swapped 172 cells and restored 23; the pin
shapes of the three flavours are identical in the LEF (checked on ten
masters), and 545 is about the number of nets on the swapped cells. But on
the first open net listed (``_007149_``, ``place26044/A`` to ``_065190_/A``)
neither cell has another master after the ECO, so the opens may come from
the routed database itself or from the 23 cells that repair sized up and the
ECO restored. The routing check points the same way: it fails on this
layout too, whose wires the ECO did not touch, with the same 545 opens and
about 11,300 corner spacing misses on M2 to M4 (1,178, 7,996 and 2,159),
close to the counts of the full-reroute ECO. So the route stage of the
fourth slice already left them, although its router counted 0 violations;
the third slice, routed by the same stage, passed the routing check. Its
DEF (``6_final.def``) holds no end-cap patch at all, where the third
slice's held 142,741 (``RECT`` items in the nets), and the DRC misses are
those of missing patches (20,129 V1 enclosures by M2, 2,270 M3 and 432 M2
corner spacings). Why the router wrote none this time has not been found.

::

    SIGNOFF FAIL shaper_slice (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record The earlier run on the full-reroute ECO had 10 M2 shapes
missing from the GDS at the same places, and no opens.

Top
---

::

    SIGNOFF FAIL smilax_shp (not signed off): 26 passed; failed: drc; open: electrical, levels
    fail slew/func/SS: 1 pins over; worst wire374/A 0.321 ns (at most 0.32)
    fail rule/V1.M2.EN.2: 45346 of 'enclosure of V1 by M2 on one side : 5nm' at (239.46, 323.62) in smilax_shp, ...

Setup +51.3 ps and hold +10.1 ps (shift: +854 ps / +10.1 ps), clocks (clock
pin slew 57.9 ps), LVS, routing (0 router violations), IR (1.38%), mutants
(90% of all, 75% in control), power (423.9 mW) and port buffering pass.
The electrical check is down to one pin 1 ps over the slew limit:
``wire374``, a repeater at the south-east corner row, driven 163 um down the
east margin from ``wire3917`` in the corridor, on the ``scan_en`` and
``scan_mode`` path to slice 2's corner pins. Every ``up_data`` pin is under
the limit now that each ``link_port`` stands beside its slice.
``scripts/check_targets.py`` passes on the top (slice 2's chain ends on the
south edge).

The DRC markers (51,083) repeat at the same place inside each slice
placement (for example y = 67.60 um at x = 187.74, 394.14 and 600.54 um,
one slice pitch apart). They come from the slice GDS of the full-reroute
ECO, which the top's final stage merged, and match that slice's own DRC
failure (V1 enclosure by M2, M2 and M3 corner spacing). The top's own
wiring has no router violation.

Scan shift
----------

``tests/scan_shift/run.sh`` on the two final databases: 8 chains in the
slice (892 to 898 flops), 36 at the top, 64 bits through each, 0
mismatches (SCAN PASS).

================================ ============== ==================
Figure                           Third runs     Fourth runs
================================ ============== ==================
Slice setup, func SS             -33.5 ps (7)   met (open nets)
Slice hold, FF                   -1.3 ps (1)    met (open nets)
Slice LVS                        clean          545 nets open
Top setup / hold                 +73.2 / +8.3   +51.3 / +10.1
Top pins over the slew limit     10 (357 ps)    1 (321 ps)
Top scan ports on the south edge no             yes
Top DRC                          0              51,083 (slice GDS)
================================ ============== ==================

Flat timing was not run on these layouts. The top was built on views of the
slice from before its ECO and merged the GDS of another ECO, and the slice
has open nets, so a flat run on this pair would not stand for either.
