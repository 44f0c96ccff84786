Top placement
=============

The top's flow was brought up in four runs. Each used the slice abstract
(LEF and per-corner Liberty, each corner written in its own session) of the
slice placement named.

Scratch run on an earlier RTL
-----------------------------

The first top placement was made in a scratch folder on commit af23cba with
one instance renamed by hand, so its figures are not results. It gave a
709.02 x 354.51 um die with the notch at x > 425.4 um, y > 177.3 um, channels
of 11.97 and 12.0 um, and WNS -968 ps. The worst path ran from ``ctl_rst_n``
through logic straight to ``reg_ack``. We moved the gating of ``reg_ack`` and
``reg_err`` onto the control domain's synchronized reset, which now asserts
with the pin, so the raw reset reaches only its synchronizer.

Two runs stopped at global placement
------------------------------------

Both stopped at the flow's own supply check::

  [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_650_2_12768/VDD at location (431.784um, 177.930um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  [ERROR FLW-0930] 1 flow checks failed after global placement

The row whose top edge lies exactly on the notch's lower edge kept its part
inside the notch, and its tap cells sat on a rail that the notch's routing
obstruction cuts. The first fix removed rows and taps inside the notch after
the tap step, but kept a row that only touches the edge. The second counts a
row that touches the edge as inside, and the check passed.

Run at commit 86c776e
---------------------

See runs/index.rst for its figures.

================================ =============================================
Figure                           Value
================================ =============================================
Slice abstract                   slice_place_second.rst (86c776e)
Top cells at synthesis           9,928 (own logic, slices and macros aside)
Die                              735.480 x 367.740 um, notch x > 441.3, y > 183.9
Slices                           R0 at (115.9, 2.2), (325.6, 2.2), (535.4, 2.2), (115.9, 172.4) um
Channels                         11.96 um in the south row, 11.99 um above slice 0
Utilization, placed              53.0%
SLVT share                       3.4% of cells
Scan chains                      4, of 92 to 613 flops
WNS / TNS (SS)                   -229.2 ps / -0.60 ns, 11 endpoints
Hold (FF, before the tree)       -0.6 ps, 1 endpoint
================================ =============================================

From ``3_detailed_place.rpt``::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: g_slice[2].u_slice
                                 -229.17   slack (VIOLATED)

Every failing endpoint is ``scan_en`` into a slice. The sign-off command holds
``scan_en`` constant in shift mode, so it must stay timed in functional mode,
and the slice's abstract gives its ``scan_en`` pin the setup of a net that
reaches all of the slice's scan flops. The fix is in the slice: register
``scan_en`` at the slice's pin edge and fan it out from there (one cycle of
latency on a static control), and budget the pin like the others. Slice 2 is
the farthest from the south-edge scan pins, so it fails first.

The fix taken in the end was in the constraints instead (commit c25a860).
Functional operation holds ``scan_en`` at 0 by case analysis, and shift
leaves it free, so it is timed at the test clock. The flow runs a mode of its
own with ``scan_en`` free and its setup dropped, so the chains still get hold
repair. The top's next placement (top_route_first.rst) met timing at
+0.4 ps.
