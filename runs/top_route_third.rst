Top, third routed run
=====================

The top was rebuilt on the views of the third routed slice
(runs/slice_route_third.rst), with the credit link between the update
dispatch and each slice (commit d7437d3), the scan ports beside the slices,
the port skew clusters and the ECO stage's second round (commit c524f57 and
the guard on its reroute). 8 threads, from synthesis to GDS in about 1 h
30 min, of which detailed routing took 23.7 minutes.

Scan ports, port skew and the ECO round
---------------------------------------

The causes and the changes are in runs/top_items.rst. On this run the port
skew step reported the slices against the registers beside them before and
after its alignment::

    [INFO FLW-0981] slice 0: 240 top registers beside it, slice later by 79.3 ps (slow 81.5, fast 77.1)
    [INFO FLW-0982] slice 0, registers aligned: slice later by 3.4 ps (slow -18.8, fast 25.7)

The slices now come later than before against the top's own registers,
because the views carry the slice's wires (runs/slice_view_hold.rst), and
the tree was balanced to that. The ECO stage found hold misses that the
routed top had not repaired, and its first round mended them with 114
changed cells. The second round sized 6 cells on the new wires and rerouted
12 nets::

    ECO before               worst slack max 108.70   worst slack min -13.30   tns min -188.21
    [INFO FLW-0991] 114 cells new, resized or moved, 225 nets touched
    ECO after the reroute    worst slack max 73.16    worst slack min -0.23
    [INFO FLW-0991] 6 cells new, resized or moved, 12 nets touched
    ECO after                worst slack max 73.16    worst slack min 9.31

The update link's cross-die paths, which set the last top's worst slack
(-19.8 ps from ``link_valid`` to ``link_data``), no longer appear among the
worst paths; setup has 65 ps to spare at the final report.

========================== ================ ================
Stage (flow figures)       Second top       Third top
                           (0f6517c)        (this run)
========================== ================ ================
Placement WNS              +1.5             +158.6
Tree WNS / hold            -12.6 / +19.1    +23.7 / +19.4
Global route WNS / hold    n/a              +5.5 / +19.0
ECO, before                -14.7 / -17.4    +108.7 / -13.3
ECO, after                 -19.8 / -3.5     +73.2 / +9.3
Final WNS / hold           -19.8 / -3.5     +65.2 / +5.4
Overflow, DRC              0, 0             0, 0
========================== ================ ================

Not checked here
----------------

The figures are the flow's. Sign-off and flat timing of this layout are in
runs/signoff_third.rst.
