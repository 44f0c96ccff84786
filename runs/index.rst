Runs
====

One row a run that decided something. Timing is at the slow corner after
detailed placement with ideal clocks, scan flops, 5% OCV and the
specification's uncertainty. Hold is at the fast corner, before the clock
tree. No run has reached global routing yet, so overflow and DRC counts are
not available. The SRAMs have a typical-corner model only, so slack through
them is an estimate.

===== ======================== ======== ===================== ========== ========== ========= ========== ===== =================== =========================
Level Run                      Commit   Stage reached         WNS (ps)   TNS (ns)   Hold (ps) Overflow   DRC   Die (um)            Record
===== ======================== ======== ===================== ========== ========== ========= ========== ===== =================== =========================
slice first placement          9da86df  detailed placement    -109.5     -187.8     -9.4      n/a        n/a   190.026 x 152.010   slice_place_first.rst
top   scratch, earlier RTL     af23cba  detailed placement    -968       -6.5       +0.6      n/a        n/a   709.020 x 354.510   top_place.rst
top   grid check, twice        3d35588  global placement      stopped    stopped    n/a       n/a        n/a   711.720 x 355.860   top_place.rst
slice second placement         86c776e  detailed placement    -226.3     -766.0     -12.1     n/a        n/a   197.802 x 158.220   slice_place_second.rst
top   first full placement     86c776e  detailed placement    -229.2     -0.60      -0.6      n/a        n/a   735.480 x 367.740   top_place.rst
===== ======================== ======== ===================== ========== ========== ========= ========== ===== =================== =========================

The scratch top run was made on a copy with one instance renamed by hand and
is kept for its diagnosis only. The slice size study is in wheel_slots.rst.
