Slice, fourth routed run
========================

This run builds the slice against the rebudgeted port set (commit b7f2b1d)
from the same netlist as the third run (``1_2_yosys.v`` byte-identical). It
adds a late clock on the length scaler's operand register, gaps between the
session bank pairs on the west edge, and a post-route ECO stage that swaps
threshold flavours in place. It took two attempts, on 8 threads each; the
layout is from commit c518dd1 and its ECO from 4396f9b.

First attempt, stopped at detailed routing
------------------------------------------

The first attempt kept the floorplan of the third run and added only the late
clock (two ``BUFx4`` on each of the operand register's leaves, about 48 ps at
SS). The register's paths read as planned after the tree, and global route
then lost 70 ps on them::

    final | ... -45.3 ...              (3_4_place_resized)
    worst slack max -19.56             (4_1_cts)
    final | ... -89.141 ... 2377 | scaler.operand_length\[13\]$_DFF_P_/D   (5_1_grt)

The path starts at a session bank's read data, and its first wire took
179.5 ps::

     1   39.2   24.1  239.8  603.6 v store.bank[4].unit.ram.macro/rd_out[14] (fakeram_256x64)
                32.1  179.5  783.0 v _066287_/B (OR2x2_ASAP7_75t_SL)

The net's guides run from the pin at (17.8, 50.2) up the pin channel on M3 to
y = 134 um, the top of the west stack, and back down east to the gate at
(87.1, 65.8). The three pairs on the west edge share one pin channel, which
the die edge closes to the west, and stood only 3 um apart, so the nets of
the middle pair had no way out but the channel's ends. Their guides were 1.95
(bank 4) and 2.70 (bank 5) times their half-perimeter, with 50 of their 128
read nets more than twice as long; the other banks read 1.18 to 1.31. The
placement's estimate cannot see that. The run was stopped 15 minutes into
detailed routing.

Fix: the pairs on the west edge stand 8 um apart (``slice_macros.tcl``), so
that the middle pair's nets leave the channel through the gaps.

Second attempt
--------------

==================== ============= ============
Read nets a bank     3 um gaps     8 um gaps
                     (guide/HPWL)  (guide/HPWL)
==================== ============= ============
Banks 0 to 3         1.16 to 1.31  1.16 to 1.20
Bank 4               1.95          1.55
Bank 5               2.70          1.33
Banks 6 and 7        1.20 to 1.23  1.43 to 1.45
Nets over 2x         55            17
==================== ============= ============

The operand register no longer leads at global route. The worst paths there
were the wheel's link compare (``timing_wheel.link2_hit``, -42.9 ps after
setup repair) and, after hold repair, two SRAM write data pins::

    final | ... -42.872 ... 1302 | timing_wheel.link2_hit$_SDFF_PN0_/D      (setup repair)
    store.bank[4].unit.ram.macro/wd_in[21] (fakeram_256x64) 1357.95 1411.99  -54.04 (VIOLATED)

Hold repair had put four buffers on that write path, the last a ``BUFx2``
driving 21.5 fF to the SRAM pin at 180 ps of slew, and left +66 ps of hold
at FF where 20 ps was asked for. Global route had no overflow (31.9% of the
resources). Detailed routing ended with 0 violations after 37.0 minutes
(26.6 GB peak). On the extracted wires the flow read -59.25 ps with CRPR off
and -46.5 ps with it (``wd_in[32]`` of bank 1, then ``wd_in[21]`` of bank 4,
then 326 endpoints of the write queues down to -3 ps).

ECO stage
---------

The slice now runs the post-route ECO stage. Every way of rerouting after a
repair failed on the routed slice:

- Sizing with an incremental global route opened on the routed database (the
  top's way), tried on the third layout: the global route gave every net new
  guides, and the router then routed all 83,190 nets over their old wires
  (2,779 broken nets, then a crash). Clearing the guides of the untouched
  nets instead gave 2.78 million violations in the first iteration.
- Setup repair with the incremental global route, on this layout, stopped on
  one net whose route it could not rebuild (RSZ-0074, ``net22166``, 1 of 15
  pins reached), with buffering and without it, with fresh guides and with
  the stored ones. A retry that left that net and its cells untouched
  stopped on it again.
- With the guides cleared and no global route, the first resize crashed the
  global router's database callback (``GlobalRouter::addDirtyNet``); asking
  the router whether it has routes first loads the stored guides and avoids
  that.
- Sizing without the incremental route, then a fresh global route and a full
  detailed route: the fresh route detoured the clock nets (the SRAM clock
  buffers' input nets went from 30 to 45 fF, up to 153 ps a buffer), and
  the slice read -155.7 ps setup and -52.2 ps hold. Stopped.
- Sizing only, then all nets routed again on the stored guides: -59.3 to
  -11.4 ps, 0 violations in the router's own count, but no end-cap patches
  (142,630 patches in the route stage's DEF, none after the reroute). A full
  sign-off run on it failed routing (12,000 corner spacing misses on M2 to
  M6), DRC (20,349 V1 enclosures by M2, 2,485 M3 corner spacings) and LVS
  (10 M2 shapes of the database missing from the GDS), and read setup
  -8.0 ps on 9 endpoints (``ev_data[26]`` into bank 0's write queue).

What the slice runs now (``eco_in_place.tcl``) needs no routing at all:
setup repair swaps threshold flavours only (``-sequence vt_swap``), the 23
cells that it still sized up go back to their own master, and the script
checks that every cell kept its size, place, orientation and nets before it
writes the database::

    ECO before:  worst slack max -59.25  tns max -1159.60  worst slack min 6.50
    [INFO RSZ-0051] Resized 204 instances: 24 up, 0 up match, 0 down, 180 VT
    [INFO FLW-0999] ECO: 172 cells swapped in place, 23 resized cells restored, no net rerouted
    ECO after:   worst slack max -14.57  tns max -14.57  worst slack min 6.42

========================== ============ ============= ============= ============
Stage (flow, CRPR off)     Third run    First         Second        Sign-off
                           (c524f57)    attempt       attempt
========================== ============ ============= ============= ============
Placement WNS              -71.0        -45.3         -54.6
Tree WNS                   -69.7        -19.6         -71.3
Global route WNS           -47.3        -89.1         -42.9 / -54.0
Routed, extracted          -46.5        stopped       -59.3
After the ECO                                         -14.6
Hold at final              +1.7                       +6.4
========================== ============ ============= ============= ============

The global route figure of the second attempt is after setup repair and after
hold repair. TNS and the sign-off column are in runs/signoff_fourth.rst.

Correction (runs/signoff_fifth.rst): the 545 opens and the missing end-cap
patches of the in-place ECO came from the ECO's own session: inside
``repair_timing`` the wires of the whole block were written again as plain
paths, without patches. The routed database itself holds all 145,517
patches. The rerouting ECOs, whose wires also lacked patches, ran
``repair_timing`` in the same session as their detailed route; that they
lost them the same way is likely but was not shown. The ECO now chooses its changes in one session
and makes them on a fresh load of the routed database.
