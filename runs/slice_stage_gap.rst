Slice: placement judged 89 ps better than sign-off
==================================================

The slice's worst path read -18 ps at placement and -107.5 ps at sign-off (func, SS). In the flow's
own stage reports the loss comes in two near-equal steps, and sign-off gives 17 ps back through CRPR,
which the flow runs without:

.. code-block:: text

   worst slack max -21.57      3_4_place_resized
   worst slack max -67.97      4_1_cts
   worst slack max -116.04     5_1_grt
   worst slack max -124.90     6_report
   -0.107462  timing_wheel.grant_late$_DFF_P_/D   sign-off func/SS

Cause
-----

We reloaded every stage's database with the flow's settings and timed the same start and end pairs,
changing one thing at a time. Two effects make up almost all of the gap.

The placement estimate of signal wires is low. Over the routed slice's 82,000 signal nets, extraction
reads 1.15 times the estimate's wire capacitance (0.173 fF/um), and about a hundred nets around the
SRAM pins of store.bank[4] and [5] are detoured to two to four times their length. On the same netlist
grant_late's path goes from -43.6 ps on the estimate to -112.4 at global route and -124.9 extracted.
One of its nets, net21990, is 43.7 um apart and routed over 129.9 um.

The clock tree costs what an ideal clock cannot show. With CRPR on, a register path loses about 20 ps
to the derated branches below the shared trunk, a port path 37 ps, and an SRAM read 51 ps. Each SRAM
clock pin is 25 fF on a leaf buffer of its own, which puts it 16 to 26 ps behind the registers' mean:

.. code-block:: text

   1   25.2608   0.0365   0.0546   0.3352 ^ sram_clkbuf_5/Y (BUFx12_ASAP7_75t_L)
                 0.0276   0.0022   0.3374 ^ store.bank[5].unit.ram.macro/clk (fakeram_256x64)

Global route already judges well. Its -116.0 ps is within 9 ps of sign-off.

Fix
---

Placement now estimates signal wires at 1.2 times the platform's capacitance (SIGNAL_WIRE_RC in the
slice's config, read by stage_timing.tcl). Before the tree the flow-mode SDC raises setup uncertainty
from 34 to 54 ps and puts a late latency of 30 ps on the SRAM clock pins. cts_post.tcl removes that
latency before it reads the SDC again. A pin latency overrides the propagated one: left in place, it
moved the sram path from -45.4 to +321.0 ps.

Timed with the placement settings, the routed netlist reads:

========================  =======  =======  =======  =======  =======  =======
setting                   grant    sram     bank     ev       link     WNS
========================  =======  =======  =======  =======  =======  =======
old placement settings    -3.8     +2.8     +35.1    +64.6    +77.8    -46.6
new placement settings    -62.7    -76.9    -51.3    +12.0    +13.9    -110.3
sign-off                  -107.5   -58.5    -38.2    -15.7    -17.2    -107.5
========================  =======  =======  =======  =======  =======  =======

Before and after
----------------

=========================  ========  =========
figure                     last run  third run
=========================  ========  =========
placement WNS              -21.6     -71.0
tree WNS                   -68.0     -69.7
global route WNS           -116.0    -47.3
final WNS                  -124.9    -46.5
sign-off WNS (func, SS)    -107.5    -33.5
sign-off TNS (func, SS)    -1,230    -170
sign-off slew misses (SS)  12        0
=========================  ========  =========

The third routed slice (runs/slice_route_third.rst) was built with the
change and with the late-flag RTL change, so its sign-off figures mix both.
Its placement now reads worse than sign-off, by 38 ps, where the last run
read 86 ps better, and global route reads within 14 ps of sign-off. A run
with the old settings on the same RTL (the first attempt of that record)
read -24.8 ps at placement and -168.5 ps at global route.

Slew
----

Sign-off found 12 pins on four nets up to 330.4 ps against the 320 ps limit at SS. The flow's own
extraction shows the same pins. The nets are long or detoured and have small drivers. _015227_ is an
OR4x1 routed over 125.5 um. net18594 is a BUFx10 with 15 loads over 189.5 um. _046910_ is an INVx3 with
20 loads over 204 um, and net24611 a BUFx2 with 22 loads over 170 um. The last slew repair runs at
global route, which judged them at 279 to 302 ps, and extraction adds up to 15%. SLEW_MARGIN = 10
(288 ps) catches net24611 and perhaps _046910_, but leaves net18594 and _015227_ at about 324 and
330 ps. A margin of 15 would cover them. So would a slew repair on extracted parasitics after routing.

Not checked
-----------

The table of settings above is a reload of the last run's databases with the new settings. In the
third run, placement repair indeed started from -167 ps and 4,057 failing endpoints. Hold was not
examined in this study, nor the fast corner. The port paths stay about 28 ps optimistic at placement, and no
estimate shows the detours around the SRAM pins.
