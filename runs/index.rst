Runs
====

One row a run that decided something. Timing is at the slow corner with scan
flops, 5% OCV and the specification's uncertainty, and hold at the fast
corner. Up to detailed routing the figures are the flow's own (ideal clocks
until the tree, estimated wires until routing). A sign-off row gives the
sign-off command's figures on the routed layout. The SRAMs have a
typical-corner model only, so slack through them is an estimate.
runs/signoff.csv holds the figures of the last full sign-off run, written by
``signoff run signoff/NAME.toml --record``.

===== ======================== ======== ===================== ========== ========== ========= ========== ===== =================== =========================
Level Run                      Commit   Stage reached         WNS (ps)   TNS (ns)   Hold (ps) Overflow   DRC   Die (um)            Record
===== ======================== ======== ===================== ========== ========== ========= ========== ===== =================== =========================
slice first placement          9da86df  detailed placement    -109.5     -187.8     -9.4      n/a        n/a   190.026 x 152.010   slice_place_first.rst
top   scratch, earlier RTL     af23cba  detailed placement    -968       -6.5       +0.6      n/a        n/a   709.020 x 354.510   top_place.rst
top   grid check, twice        3d35588  global placement      stopped    stopped    n/a       n/a        n/a   711.720 x 355.860   top_place.rst
slice second placement         86c776e  detailed placement    -226.3     -766.0     -12.1     n/a        n/a   197.802 x 158.220   slice_place_second.rst
top   first full placement     86c776e  detailed placement    -229.2     -0.60      -0.6      n/a        n/a   735.480 x 367.740   top_place.rst
slice third placement          d32d5a5  detailed placement    -21.6      -0.074     n/a       n/a        n/a   194.400 x 155.520   slice_place_third.rst
slice first pass, old RTL      86c776e  global route          -250.4     -965.4     +19.9     0          n/a   197.802 x 158.220   slice_route_first.rst
slice first routed run         d32d5a5  GDS                   -124.9     -3.37      +4.2      0          0     194.400 x 155.520   slice_route_second.rst
slice first full sign-off      d32d5a5  sign-off              -107.5     -1.23      +13.5     0          0     194.400 x 155.520   signoff_first.rst
top   first routed run         92fea58  GDS                   -34.1      -0.05      -0.9      0          0     725.220 x 362.610   top_route_first.rst
top   first full sign-off      e1f9180  sign-off              -34.1      -0.05      -3.5      0          16    725.220 x 362.610   signoff_first.rst
top   second routed run        c834fdb  GDS                   -14.7      -0.023     -14.5     0          0     725.220 x 362.610   top_route_second.rst
slice second full sign-off     e468d7d  sign-off              -107.5     -1.23      +13.5     0          0     194.400 x 155.520   signoff_second.rst
top   second full sign-off     c834fdb  sign-off              -14.7      -0.065     -17.4     0          0     725.220 x 362.610   signoff_second.rst
top   ECO round on the second  0f6517c  GDS                   -19.8      -0.087     -3.5      0          0     725.220 x 362.610   top_route_second.rst
top   sign-off after the ECO   0f6517c  sign-off              -19.8      -0.087     +0.0      0          0     725.220 x 362.610   signoff_second.rst
slice third run, first try     d7437d3  global route          -168.5     -145.6     n/a       0          n/a   194.400 x 155.520   slice_route_third.rst
slice third routed run         c524f57  GDS                   -46.5      -0.34      +1.7      0          0     194.400 x 155.520   slice_route_third.rst
slice third full sign-off      c524f57  sign-off              -33.5      -0.17      -1.3      0          0     194.400 x 155.520   signoff_third.rst
top   third routed run         c524f57  GDS                   +65.2      0.00       +5.4      0          0     725.220 x 362.610   top_route_third.rst
top   third full sign-off      c524f57  sign-off              +73.2      0.00       +8.3      0          0     725.220 x 362.610   signoff_third.rst
slice fourth, first try        c518dd1  global route          -89.1      -34.2      +17.1     0          n/a   194.400 x 155.520   slice_route_fourth.rst
slice fourth, 8 um bank gaps   c518dd1  detailed route        -59.3      -1.16      +6.5      0          0     194.400 x 155.520   slice_route_fourth.rst
slice ECO with full reroute    c518dd1  sign-off              -8.0       -0.03      n/a       0          20349 194.400 x 155.520   slice_route_fourth.rst
slice ECO, swaps in place      4396f9b  ECO                   -14.6      -0.015     +6.4      0          n/a   194.400 x 155.520   slice_route_fourth.rst
slice fourth full sign-off     4396f9b  sign-off              met        0.00       met       0          20129 194.400 x 155.520   signoff_fourth.rst
top   fourth routed run        c518dd1  GDS                   +51.3      0.00       +6.2      0          0     725.220 x 362.610   signoff_fourth.rst
top   fourth full sign-off     c518dd1  sign-off              +51.3      0.00       +10.1     0          51083 725.220 x 362.610   signoff_fourth.rst
slice release, ECO round 1     200e124  ECO                   -9.0       -0.019     +8.5      0          n/a   194.400 x 155.520   release_1_0.rst
slice release, ECO round 2     200e124  ECO                   +3.8       0.00       +8.5      0          n/a   194.400 x 155.520   release_1_0.rst
slice release sign-off         74d7888  sign-off              +4.5       0.00       +8.1      0          0     194.400 x 155.520   release_1_0.rst
top   release routed run       200e124  GDS                   +38.0      0.00       +10.0     0          n/a   725.220 x 362.610   release_1_0.rst
top   release sign-off         c09537a  sign-off              +25.3      0.00       +13.2     0          14917 725.220 x 362.610   release_1_0.rst
slice sixth, ECO round 1 split 01bf2ed  ECO                   -46.7      -0.56      +8.3      0          n/a   194.400 x 155.520   signoff_sixth.rst
slice sixth, ECO round 2       01bf2ed  ECO                   -8.8       -0.011     +8.2      0          n/a   194.400 x 155.520   signoff_sixth.rst
slice sixth, ECO round 3       01bf2ed  ECO                   +4.7       0.00       +8.2      0          n/a   194.400 x 155.520   signoff_sixth.rst
slice sixth sign-off           47fa9ea  sign-off              +4.7       0.00       +7.9      0          0     194.400 x 155.520   signoff_sixth.rst
top   sixth routed run         01bf2ed  GDS                   +61.1      0.00       -0.07     0          n/a   725.220 x 362.610   signoff_sixth.rst
top   sixth sign-off           47fa9ea  sign-off              +48.2      0.00       +4.2      0          0     725.220 x 362.610   signoff_sixth.rst
top   ECO 1 on the sixth top   3118ae9  ECO, GDS              +45.5      0.00       +4.2      0          0     725.220 x 362.610   eco1_stand_in.rst
slice release 1.1, ECO round 1 ed5415b  ECO                   -46.25     -0.52      +8.71     0          n/a   194.400 x 155.520   release_1_1.rst
slice release 1.1, ECO round 3 ed5415b  ECO                   +5.12      0.00       +8.78     0          n/a   194.400 x 155.520   release_1_1.rst
slice release 1.1 sign-off     ed5415b  sign-off              +5.5       0.00       +8.7      0          0     194.400 x 155.520   release_1_1.rst
top   release 1.1 routed run   ed5415b  GDS                   +15.1      0.00       -0.8      0          n/a   725.220 x 362.610   release_1_1.rst
top   release 1.1 sign-off     ed5415b  sign-off, FAIL        +10.5      0.00       +9.4      0          0     725.220 x 362.610   release_1_1.rst
top   port skew fix trial      74e52a3  clocks, slack only    +10.4      0.00       +8.8      0          n/a   725.220 x 362.610   release_1_1.rst
slice release 1.1 sign-off     74e52a3  sign-off              +5.5       0.00       +8.7      0          0     194.400 x 155.520   release_1_1.rst
slice release 1.1 --release    74e52a3  sign-off, release     +5.5       0.00       +8.7      0          0     194.400 x 155.520   release_1_1.rst
top   release 1.1 routed run   74e52a3  GDS                   +41.9      0.00       -3.0      0          n/a   725.220 x 362.610   release_1_1.rst
top   release 1.1 sign-off     74e52a3  sign-off              +10.4      0.00       +8.8      0          0     725.220 x 362.610   release_1_1.rst
top   release 1.1 --release    74e52a3  sign-off, release     +10.4      0.00       +8.8      0          0     725.220 x 362.610   release_1_1.rst
top   ECO 1, third trial       d4e64e4  ECO, GDS              +10.06     0.00       +8.79     0          n/a   725.220 x 362.610   eco1_stand_in.rst
top   ECO 1 trial sign-off     7acca30  sign-off, FAIL record +10.4      0.00       +8.8      0          0     725.220 x 362.610   eco1_stand_in.rst
slice release 1.2 run          8e7a14b  sign-off              +5.5       0.00       +8.7      0          0     194.400 x 155.520   release_1_2.rst
top   release 1.2, released    8e7a14b  sign-off              +10.4      0.00       +8.8      0          0     725.220 x 362.610   release_1_2.rst
top   release 1.2, ECO'd top   8e7a14b  sign-off              +10.4      0.00       +8.8      0          0     725.220 x 362.610   release_1_2.rst
slice mended RTL sign-off      cf41158  sign-off              +6.4       0.00       +9.9      0          0     194.400 x 155.520   mended_layout.rst
slice mended RTL --release     cf41158  sign-off, release     +6.4       0.00       +9.9      0          0     194.400 x 155.520   mended_layout.rst
top   mended RTL, ECO stopped  cf41158  ECO round 1           -6.95      -0.007     -9.26     0          n/a   725.220 x 362.610   mended_layout.rst
slice mended RTL, second build 7d244bc  ECO round 2           +3.12      0.00       +9.63     0          n/a   194.400 x 155.520   mended_layout_second.rst
slice mended RTL, third build  6ce4a09  sign-off              +6.4       0.00       +9.9      0          0     194.400 x 155.520   mended_layout_third.rst
top   mended RTL, third build  6ce4a09  ECO round 2           -6.59      -0.007     -8.91     0          n/a   725.220 x 362.610   mended_layout_third.rst
===== ======================== ======== ===================== ========== ========== ========= ========== ===== =================== =========================

The scratch top run was made on a copy with one instance renamed by hand and
is kept for its diagnosis only. The slice size study is in wheel_slots.rst,
coverage and mutants are in function_checks.rst and signoff_second.rst, the
slice's rtl check is in slice_rtl_check.rst, and the flat timing runs are in
flat_timing_second.rst (on the first sign-off data), signoff_second.rst
(on the second) and signoff_third.rst (on the third, the run of the single
rebudget). The placement-to-sign-off gap of the slice is in
slice_stage_gap.rst, the timing views' input hold in slice_view_hold.rst
and the top's scan ports, port skew and ECO rounds in top_items.rst. The
fourth layouts and their sign-off runs are in slice_route_fourth.rst and
signoff_fourth.rst; the slice's fourth sign-off has 545 open nets, so its
slack stands for nothing. Where those were lost, and the two-session slice
ECO, are in signoff_fifth.rst, the release 1.0 run in release_1_0.rst,
and the slew split, the end-cap patches and the sign-off run of both
levels that passes in signoff_sixth.rst. The ECO 1 stage's trial on the
sixth run's top is in eco1_stand_in.rst (its figures are the flow's own
extraction; only equiv and frozen of its sign-off were run). The release
1.1 run of ed5415b, whose top failed sign-off on one slew pin and one port
register's clock skew, is in release_1_1.rst, with the trial of the port
skew fix from its placed top (7 threads; sign-off's clocks, electrical and
slack checks and flat timing only, so it is no release), and release 1.1
itself, the run of 74e52a3 that passes at both levels with and without
``--release``. The ECO 1 stage's later trials are in eco1_stand_in.rst:
the second, whose change's nets were left open, and the third, on a top
byte-identical to release 1.1's, whose whole sign-off failed only the
``record`` check (no row for the ECO'd top in runs/signoff.csv before a
``--record`` run).

The release 1.2 run of 8e7a14b, which rebuilt release 1.1 byte for byte and
signed off the slice, the released top and the ECO'd top, but whose ECO
configuration's ``--release`` run gave no verdict, is in release_1_2.rst;
its figures were read from logs that were lost with the machine.

The layout of the RTL with the six mends, run at cf41158, is in
mended_layout.rst: the slice signed off, the top stopped in its ECO stage.

Its second build, of the slice alone at 7d244bc on a new machine, is in
mended_layout_second.rst: the routed slice repeated byte for byte, and the
ECO's first two rounds repeated their figures; the rest had not run when
the record was written.

Its third build, of both levels at 6ce4a09 on another new machine, is in
mended_layout_third.rst: the slice repeated byte for byte and signed off
from this flow, and the top repeated the run of cf41158 to the end of its
ECO round 1 and went on into rounds 2 and 3; its hold round, final stage
and sign-off had not run when the record was written.
