Slice, first placement
======================

Run: ``make slice_abstract`` at commit 9da86df, 8 threads. It was the first
run of the slice flow on the full RTL from committed files, and it showed
where the slice's timing is lost.

==================== ===========================
Figure               Value
==================== ===========================
Cells at synthesis   60,644 (6,619 flops)
Die                  190.026 x 152.010 um (1.250:1)
Utilization          52.8% at floorplan, 54.8% placed
SLVT share           18.2% of placed cells
WNS / TNS (SS)       -109.5 ps / -187.8 ns
Hold WNS (FF)        -9.4 ps, before the clock tree
==================== ===========================

From ``3_detailed_place.rpt``::

  Startpoint: store.bank[3].unit.read_row[5]$_DFFE_PP_
  Endpoint: store.bank[2].unit.ram.macro
                                 -109.49   slack (VIOLATED)

Most failing endpoints (3,758 of about 4,400 on the RTL before this one) lie
inside the session store: the write path into the banks' ``wd_in`` and the
bank read through the write-queue forwarding into the length scaler, about 57
cells deep. Sizing and threshold swaps do not close a path of that depth, so
we took the event path apart in the RTL next (shallower bank select from the
pins, ATM cell counts held in the profile, a 15 x 10 multiply). See
slice_place_second.rst for what that gave.

Not run here: clock tree, routing, and any sign-off check beyond
``--early``, which passed once the slice's port budget was entered in its
sign-off configuration.
