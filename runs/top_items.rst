Top, scan ports, port skew and the ECO's second round
=====================================================

Run: ORFS called directly with the top's settings in a folder of its own,
from synthesis to the clock tree, with the pending RTL (a second
``skid_buffer`` per update link), the slice views of the last full pass and
4 threads (3 for one tree run). The ECO was run on a copy of the last
pass's routed top (``5_3_fillcell.odb``). Nothing here was routed or signed
off from the new floorplan, so the figures are estimates on placement
parasitics at the slow corner unless a line says otherwise.

Slice chain ends
----------------

Sign-off of the last top found 19 pins over the slew limit, worst on slice
2's chain ends::

  electrical slew/func/SS fail 19 pins over; worst wire9997/A 0.533 ns (at most 0.32)

Slice 2 ends 2.2 um from the die's east edge and sits on the core's south
edge, so there is no row anywhere near its scan pins. Its chain ends already
had ports at that corner, but the port buffers went onto the nearest rows,
above the slice, and every port wire ran 160 um up and back down
(``scan_in[21]`` to ``wire9997`` at (721.6, 159.8) to ``input205`` to the slice
pin). The remaining misses were ``scan_en`` repeaters in the channel mouth
between slices 0 and 1, driven from the west strip along slice 0's south
edge.

We now put the chain ends of slices 0 and 3 in the mouth of the channel east
of slice 0 and those of slice 1 in the mouth east of it, so their port
buffers sit in the channel rows beside the slice pins. Slice 2 has no
channel there. Its ``scan_out`` ports sit on the east edge beside its pins
on nets marked dont_touch, so that nothing is inserted into them. Its
``scan_in`` ports cannot do the same, because the scan inputs need hold
delay (about 30 ps at the fast corner, going by slice 0's ten hold buffers),
so they go on the east edge just above the slice, where a fixed BUFx6f per
bit drives the 157 um down the east gap. ``scan_en`` and ``scan_mode`` enter
at the mouth of the channel west of slice 0 and pass through a fixed chain
of BUFx6f: up the west channel, along the corridors with one buffer halfway
along each 200 um leg, and down each channel to the slice pin. Marked
dont_touch, those buffers stopped the timing-driven placement::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_mode_channel1_net

so they are only fixed in place. The floorplan check now holds each slice's
chain ends to these places and failed on the last pass's placement with 38
lines, such as::

  FAIL smilax_shp: pin scan_in[21] of slice 2 not on the east edge within 12 um above its north edge

=============================================== ================ ==============
At the clock tree                               Last pass        This run
=============================================== ================ ==============
Slice 2 ``scan_out`` port net                   160 um, buffered 2 um, no cell
Slew at slice 2 ``scan_in`` pins                n/a              222-236 ps
Slew at slice ``scan_en`` and ``scan_mode``     37-2836 ps       103-197 ps
Worst slew on a scan net                        2836 ps          283 ps
=============================================== ================ ==============

Slice 3's chain ends still cross 156 to 170 um of channel. Repair left
140 um spans there (283 ps), but there are rows along the channel for later
repair. Slice 2's east gap has none, so its 157 um legs (159 to 236 ps) stay
as they are through routing.

Port skew and clock pin slew
----------------------------

Sign-off held three port registers 75 ps after the mean arrival at the slow
corner, against 56 ps::

  clocks port_skew/func/SS/core_clk fail 0.074984 ns (at most 0.056), g_slice[0].u_qm_port.transport_credit$_SDFF_PN0_/CLK at 0.7702, mean 0.6952

All three (``transport_credit`` and ``event_taken`` of slice 0,
``qm_gr_valid`` of slice 3) had been placed in the west strip, 330 um from
their ports, on ordinary leaves behind two long-wire buffers of the tree
(``wire6355``, a net of 147 by 80 um, and ``wire6354``). The port skew step
only delays early registers, so nothing brought them back. A cluster that is
more than 30 ps later than the slices now gets a buffer of its own, fed from
the nearest core_clk tree net that arrives about 35 ps ahead of the slices,
and the delay rounds follow as before. We first tried feeding it from two
buffers up its own tree, which gained nothing, because the long tree wire
sits above those buffers as well.

The clock pin over the slew limit (67.4 ps at the typical corner) was
``g_slice[1].u_qm_port.qm_gr_data[6]``. The step grouped registers by leaf
net and put one BUFx4 at the group's centre, which stood among six slice 2
skid registers and drove an 80 um wire to this one. Each leaf's registers
are now split into clusters no wider than 20 um, with a buffer each. On the
new placement the tree also hung a register straight on a branch net 90 um
from its buffer (245 ps). Registers on branch nets now get a leaf buffer of
their own before the alignment.

=============================================== ================ ==============
At the clock tree, slow                         Last pass        This run
=============================================== ================ ==============
Port registers against the slices (min / max)   -15.5 / +62.0 ps -9.1 / +22.5 ps
Worst clock pin slew on a skew buffer net       90.7 ps          35.7 ps
Worst register clock pin slew                   90.7 ps          68.6 ps
Skew buffers                                    463              373
Worst setup / hold slack after the stage        -12.6 / +19.1 ps -0.1 / +19.4 ps
=============================================== ================ ==============

No port register landed in the west strip this time, so the move step did
not run here. We therefore ran the tree stage again on the last pass's
placement, which rebuilt the same tree::

  [INFO FLW-0988] port_skew_top: 2 late register clusters moved to earlier tree nets
  [INFO FLW-0985] top ports after: slices later by 1.2 ps (slow -7.8, fast 10.2)

=============================================== ================ ==============
Last pass's placement, slow                     Last pass        Now
=============================================== ================ ==============
Port registers against the slices (min / max)   -15.5 / +62.0 ps -15.5 / +13.5 ps
Worst register clock pin slew                   90.7 ps          36.4 ps
Worst setup / hold slack after the stage        -12.6 / +19.1 ps +8.5 / +19.1 ps
=============================================== ================ ==============

Moving a pin in the database needs a fresh parasitics estimate before the
next ``insert_buffer``, which otherwise stops with ``EST-0104 inconsistent
parasitics state``. The worst register clock pin is now
``u_ctl_reset.sync[1]`` on a ctl_clk leaf that the tree builder made
(68.6 ps slow, 60 um of wire), which the typical-corner check may still read
close to its 60 ps.

ECO second round
----------------

The ECO repairs on the extracted parasitics of the routed wires, then
takes every signal wire off and routes all nets again on new guides. The new
wires cost the top the setup that the repair had just won, and nothing
looked at them again::

  ECO before             worst slack max -14.69
  ECO after the reroute  worst slack max -19.83

A second round now follows the reroute in the same script. It extracts the
new wires, sizes cells only (no new buffers, at most
``ECO_RESIZE_ITERATIONS`` passes), repairs hold with the first round's
margins, legalizes the changed cells with everything else locked, takes the
wires off the touched nets alone and routes them incrementally. On a copy of
the last pass's routed top it resized 17 cells (16 of them a VT swap) and
added 8 hold buffers, 31 cells and 57 nets in all:

================================ ============ ============== ============
Flow's own figures               Before ECO   After reroute  After round 2
================================ ============ ============== ============
Setup WNS / TNS                  -14.7 / -51  -19.8 / -87    +11.0 / 0
Hold WNS                         -17.4        0.0            +3.6
Routing violations               n/a          0              0
================================ ============ ============== ============

The router did not stay local. Its first pass still walked the whole die
(19 minutes at 4 threads, 410 violations against 2,436 in the first round)
and it needed four more passes, so the round took 37 minutes of routing
next to 38 for the full reroute, with 15.5 GB at peak. Hold ends met but
under the 10 ps margin. Sign-off was not run on this database.

Not checked
-----------

The new floorplan was not routed or signed off, and the port skew was
measured against the slices' register arrival rather than the sign-off's
mean of all registers. The ECO's second round ran on the last pass's
database, not on the new floorplan, and two ``EST-0026`` warnings (a missing
global route to ``wire9980/Y``) in its repair were not followed up.
