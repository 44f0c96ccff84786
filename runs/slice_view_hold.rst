Slice timing views: input hold at the top against flat timing
=============================================================

At FF, flat timing of the last pass found hold misses at the slice inputs down to -45.2 ps
(``ev_data[4]`` of ``g_slice[2].u_slice``). The top's sign-off, which reads the slice through its
fast Liberty view, found hold met. We timed the mainline4 top (6_final.odb and the sign-off FF SPEF)
against the old view and against new views written from the same mainline slice. Then we compared
each slice input with the worst flat path through its pin.

Cause
-----

The view-writing session never read its own parasitics. ``extract_parasitics`` fills the database,
and ``write_spef`` writes it out, but the timer only sees a SPEF that is read. ``write_timing_model``
therefore timed the slice on pin loads alone. Writing the view again without any SPEF reproduced the
mainline fast view to the last digit::

    Slice view fast: mean core_clk arrival 97.5 ps      (mainline log, and our run without a SPEF)
    Slice view fast: mean core_clk arrival 158.3 ps     (the same session after read_spef)

The clock insertion in the view was 94 to 106 ps, against 150 to 180 ps on the routed slice. The
top's tree was balanced against the short value, and every hold arc came out about 45 ps small.

``write_timing_model`` also leaves out the SDC's derates. Its values did not move after
``unset_timing_derate``, and they equal the undrated capture clock plus hold time minus the undrated
data delay. At FF that costs each hold arc another 10 to 14 ps.

A smaller error sits in the SDC. The data inputs keep their BUFx2 driving cell in the view, so the
driver's delay into the slice's own pin wire goes into the arc. The top then drives the same load,
which the new view lists as pin capacitance, a second time. On ``up_data[13]`` that delay is 26.7 ps.

Fix
---

``flow/scripts/slice_abstract.tcl`` now reads the SPEF back after writing it. After
``write_timing_model``, it times every input's setup and hold check again with the derates and writes
those values over the model's. It stops if it finds none to replace. The clock-to-output arcs are
left alone, because the top derates them as cells. With derates off, the same code reproduced all 289
model values within 0.0003 ps::

    Slice view fast: 288 check values derated, 1 left as modelled

The one kept value is core_rst_n, which has a max_delay bound and no setup check. The views are
now also written with no driving cell on any input, as core_clk already was.

Results
-------

Hold at FF, ps. The top with each view is compared with flat, and the last three columns give the
top's slack minus flat's over the 244 data inputs (scan_in left out)::

    report_checks, g_slice[2].u_slice/ev_data[4] at the top
      old view     64.72  434.90   library hold time       14.27   slack (MET)
      new view    120.51  497.82   library hold time      -46.90   slack (VIOLATED)
    flat, to g_slice[2].u_slice/events.queue[2][4]
                   4.76   549.74   library hold time      -45.16   slack (VIOLATED)

=================================  ================  =================  ======  ======  ======
View                               ev_data[4] s2     up_data[24] s1     mean    min     max
=================================  ================  =================  ======  ======  ======
Old (mainline)                     +14.3             +20.4              +42.8   -21.7   +84.8
New script                         -46.9             -28.3              +2.6    -7.3    +16.2
New script and SDC change          -50.1             -30.7              -5.2    -13.7   +0.9
Flat                               -45.2             -27.9
=================================  ================  =================  ======  ======  ======

For ``ev_data[4]``, the 59.4 ps gap splits into 45.0 ps of missing wires, 10.8 ps of missing
derates and 5.4 ps from the old view's pin capacitances, which carried no wire. The new view then
reads 1.7 ps worse than flat. With the SDC change, no data input reads more than 0.9 ps better at the
top than flat, so the port budget needs no hold margin for the view. The remaining 5 ps of average
pessimism comes from the ideal slew at the view's inputs. Without the SDC change, inputs with 90 to
107 ps slews at the top (``up_data[6]``, ``up_data[13]``, ``up_valid``) read up to 16 ps optimistic.

The top must be rebuilt on the new views. Its tree balances the slices against the views' clock tree
arcs, which are now 150 to 180 ps at FF rather than 94 to 106.

Not checked
-----------

We compared nothing at SS. The SDC change makes the input setup arcs 2 to 20 ps smaller at FF, and
slice 3's input setup is only 30 ps at SS in flat timing. Outputs were not compared with flat. Their
clock-to-output tables grew by about 80 ps with the wires. The scan_in pins of slices 2 and 3 arrive
with 170 to 430 ps slews at FF, and the view reads them up to 32 ps pessimistic. The flat port table
reads 11 of 276 inputs more than 1 ps above the worst path through the pin (``gr_credit`` of slice 0
at 189.8 against 145.0), so these comparisons use path slacks from a rerun of flat timing.

On the third layouts
--------------------

The third top was built on views written this way (runs/top_route_third.rst),
and its flat timing (runs/signoff_third.rst) finds hold met at every slice
port, the worst being +13.6 ps on ``ev_data`` of slice 2, where the last
flat run read -45.2 ps. The top's own sign-off on the views reads its worst
hold at +8.3 ps, inside the top.
