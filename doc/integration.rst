=============================
Smilax-SHP: integration notes
=============================

Smilax-SHP reaches the chip as one hard block, the top ``smilax_shp``
(725.220 x 362.610 um with its north-east corner notched out for the queue
manager's descriptor memory). Inside it the hardened slice ``shaper_slice``
(194.400 x 155.520 um) is placed four times as ``g_slice[0..3].u_slice``,
all from one abstract. The chip places four tops, so sixteen slices in all.
Ports and registers are specified in the
interface specification and the floorplan in the plan.

Figures come from release 1.1, run record "Release 1.1" (commit 74e52a3:
both levels SIGNOFF PASS, and SIGNOFF PASS with ``--release``), unless a
row says otherwise. Times are in ps and capacitances in fF, as in the
constraints.


What is handed over
===================

``make handoff`` builds both levels up to their final stages and then runs
``make handoff_collect``, which takes every view from the stage below and
writes build/handoff/. It fails if any view is missing or empty. Every file
is listed with its SHA-1 in ``MANIFEST``, so ``sha1sum -c MANIFEST`` checks
a copy.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - File
     - Contents
     - Made by
   * - ``shaper_slice/shaper_slice.gds``
     - Slice layout, routed and filled
     - ``slice_final`` (6_final.gds)
   * - ``shaper_slice/shaper_slice.lef``
     - Slice abstract: outline, pins, supply pins and obstructions
     - ``slice_abstract``
   * - ``shaper_slice/shaper_slice_{slow,typical,fast}.lib``
     - Slice timing views at SS, TT and FF, one corner a session
     - ``slice_abstract``
   * - ``shaper_slice/shaper_slice_{slow,typical,fast}.spef``
     - Slice parasitics, extracted from the final database
     - ``slice_abstract``
   * - ``shaper_slice/shaper_slice.v``
     - Slice gate netlist, physical-only cells left out
     - ``slice_final`` (6_final.v)
   * - ``shaper_slice/shaper_slice.{func,shift}.sdc``
     - Slice constraints of one mode
     - ``handoff_collect``
   * - ``smilax_shp/smilax_shp.gds``
     - Top layout with the slice layout merged in
     - ``top_final`` (6_final.gds)
   * - ``smilax_shp/smilax_shp_flat.v``
     - Gate netlist of the whole subsystem: the top, then the slice
     - ``handoff_collect``
   * - ``smilax_shp/smilax_shp_{slow,typical,fast}.spef``
     - Top parasitics, the slices as blocks
     - ``top_spef``
   * - ``smilax_shp/smilax_shp.{func,shift}.sdc``
     - Top constraints of one mode
     - ``handoff_collect``
   * - ``budget/shaper_slice_budget.tcl``
     - Slice port budget, one line a port bit
     - ``scripts/rebudget.py``
   * - ``budget/budget_record.csv``
     - Flat slack of every slice port bit in each placement, budget before
       and after
     - ``scripts/rebudget.py``

The constraints are written per mode. Both levels keep one SDC that is read
with ``MODE`` set to ``func`` or ``shift``, and that SDC sources a helper of
the sign-off tool to reference the port delays to the mean clock arrival.
``handoff_collect`` therefore loads each final database with its SS and FF
parasitics, reads the SDC in one mode at a time and ships the result of
``write_sdc``. The files are plain SDC and need no helper. Port delays
reference the clock pin of the register nearest the mean arrival
(``-reference_pin``), and the clock is propagated. The slice SDC must source
the budget file in both modes, and the rule stops if it does not.

The views that sign-off reads (both GDS files, the LEF and the Liberty
views) are byte copies of the files it read, and each copy is compared with
its source. The rule also checks that the top GDS holds the slice cell four
times with the same content as the slice GDS, and that the flat netlist
links ``smilax_shp`` in OpenSTA with the kit's and the SRAMs' Liberty views
and no black box.

The three SPEF files of a level come from one extraction, because ASAP7
ships one set of extraction rules. For timing of the whole subsystem, read
the top SPEF and then the slice SPEF once per instance with ``read_spef
-path g_slice[i].u_slice``, which joins the two parts of each slice port
net.

The kit's SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``,
``fakeram7_2048x39``) are empty cells in both GDS files, since the kit has
only their abstracts. Their layout must be merged at the chip level.


Placing the slice
=================

Every slice is placed R0 from the one abstract. Mirrored or rotated
placements are not allowed, because the pin edges, the scan pins' channel
mouths and the top's M7 straps over the slice are laid out for R0. The top places them as follows (lower-left corner, um).

==================== ================ ===================================
Instance             Origin           Neighbourhood
==================== ================ ===================================
``g_slice[0]``       115.824, 2.160   policy strip to the west
``g_slice[1]``       322.224, 2.160   its east part under the notch
``g_slice[2]``       528.624, 2.160   under the notch, by the east edge
``g_slice[3]``       115.824, 169.680 above slice 0
==================== ================ ===================================

The slices stand one 12 um channel apart in x and in y. The top's cells use
those channels and the corridor under the notch. The slice routes M1 to M6,
so top wires cross a slice only on M7, which runs north to south, and on M8
and M9 for the grid. Placement keeps a 2 um halo around each slice and the
top's grid a 1 um halo.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 18 10 40 32

   * - Edge
     - Layer
     - Pins
     - Position (um, in the slice)
   * - North
     - M5
     - ``ev_valid``, ``ev_ready``, ``ev_data``, ``up_valid``, ``up_ready``,
       ``up_data``, ``core_rst_n``, ``core_clk``
     - x = 108.5 to 146.8, ``core_clk`` at 192.1
   * - East
     - M4
     - ``gr_valid``, ``gr_data``, ``gr_credit``, ``st_flags``
     - y = 42.7 to 124.3
   * - East, south end
     - M4
     - ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en``
     - y = 0.8 to 10.6
   * - Whole core, east to west
     - M6
     - ``VDD``, ``VSS``
     - 29 straps each, see Power

The west and south edges have no pins. The scan pins sit at the foot of the
east edge, so in every placement they face a channel mouth or the die's
south-east corner, where the top's scan ports are. Slice 2 has no channel
east of it. Its scan ports are on the die's south edge under its east end,
and their port and hold buffers stand on the one row that the top keeps in
its south margin there.


Power
=====

The slice's supply pins are its own M6 straps: 29 VDD and 29 VSS, each
0.288 um wide and 192.24 um long across the core, at a 5.4 um pitch from
y = 1.449 um (VSS) and 1.833 um (VDD). The top's grid is an M8 and M9 mesh
(M9 at 21.6 um, M8 at 5.4 um) with M7 straps at 5.4 um. Over each slice the
top lays M7 straps of its own from the slice's origin, so that M7 meets the
M6 pins at the same places in all four instances, with a VDD strap over the
slice's centre line (x = 97.2 um). The top's pins are on M9.

The static IR drop limit of 3% per rail is split, since the drops of the
two levels add: 1.0% in the slice and 2.0% at the top.

=========== ========= ================ ========================
Level       Limit     Reached          Run
=========== ========= ================ ========================
Slice       1.0%      0.58% (4.1 mV)   "Release 1.1"
Top         2.0%      1.38% (9.7 mV)   "Release 1.1"
Sum         3.0%      1.96%
=========== ========= ================ ========================

Each slice draws about 95 mW through its pins.


The clock
=========

``core_clk`` enters the slice on the north edge and drives a tree of the
slice's own, with the SRAM clock pins on the same tree as the registers.
The timing view carries the tree as clock tree arcs, and the abstract run
prints the mean arrival at the slice's registers. The view is written
without a driver on ``core_clk``, so the arrival starts at the pin.

======== ============== ====================== ======================
Corner   Mean arrival   Earliest register      Latest register
======== ============== ====================== ======================
SS       265.1          247.2                  321.8
TT       200.2          186.9                  242.3
FF       163.3          152.2                  196.6
======== ============== ====================== ======================

The earliest and latest figures are the view's rising clock tree arcs.

The top builds one ``core_clk`` tree for the four slice pins and its own
registers and balances each slice pin against the view's insertion delay.
The slices, the registers beside them and the queue manager port registers
hang on different branches, so after the tree ``top_port_skew.tcl`` delays
the early side with ``BUFx4_ASAP7_75t_L`` buffers: first the slice pins onto
the latest slice, then the registers beside each slice, then the port
registers, until they lie within 10 ps. It takes the middle of the view's two arcs as the slice's mean arrival.
At the queue manager port registers, which sign-off holds to the mean
arrival at each corner on its own, a buffer stays only where it brings the
larger of the cluster's slow and fast distances from the slices down. Wires
estimated from placement misjudge the routed clock (the long trunk nets to
the slices carry a non-default rule and read about 0.105 fF/um routed,
against the estimate's 0.17), so the top's first ECO round reads the port
registers again on the extracted wires at both corners and takes the last
skew buffers out of any chain whose registers are later than the port
registers' mean by more than 20 ps (``eco_port_skew.tcl``).
In release 1.1 sign-off's mean ``core_clk`` arrival at the top was 805.3 ps
at SS, and port skew read 33.6 ps at SS (20.6 at TT, 24.6 at FF)
on 296 port registers against the specification's 56 ps.

``ctl_clk`` has a small tree in the west strip (mean arrival 105.1 ps at SS
in the same run).


Port budgets
============

Every slice port faces a top flop placed beside it (the transport stage of
``qm_port`` or the stage of ``link_port``), so one budget serves all four
placements. The budget counts from the slice's mean clock arrival and the
slice is timed with a ``BUFx2_ASAP7_75t_R`` driver on every input and 4 fF on
every output. The common budget, before the rebudget, is this.

=============== ================= ================= ==========================
Ports           Max delay         Min delay         Reason
=============== ================= ================= ==========================
Slice inputs    280               0                 top flop, wire, repeater,
                                                    skew (the plan, Budgets)
Slice outputs   280               -30               top flop's setup and hold
Scan ports      280               0 / -30           timed at the test clock
=============== ================= ================= ==========================

The plan (section Budgets) revised the budget once, from the flat timing of
all four placements of the third layouts. Each port bit then got its own
figures, which ``scripts/rebudget.py`` wrote to
``flow/sdc/shaper_slice_budget.tcl`` and recorded with the flat slack per
instance in ``runs/budget_record.csv``. Both are in budget/ of the
hand-off, and one slice SDC with that file serves all four instances. The
largest changes give the top more time after ``up_ready`` (720 ps) and
before ``up_data`` (up to 645 ps) and ``gr_credit`` (575 ps), and set each
``ev_data`` bit between 250 and 415 ps. The slice must hold ``ev_data``
arriving up to 30 ps ahead of its mean clock at FF.

The final flat run, on both levels' sign-off netlists and parasitics of
release 1.1 with that budget unchanged, gave these worst figures at the
slice ports (``scripts/flat_timing.py``, run record "Release 1.1").

============== ======================== ======================
Instance       Setup at SS, worst port  Hold at FF, worst port
============== ======================== ======================
``g_slice[0]`` +40.2 (``ev_data[27]``)  +13.6 (``gr_data[3]``)
``g_slice[1]`` +87.1 (``ev_data[27]``)  +22.2 (``gr_data[8]``)
``g_slice[2]`` +55.3 (``ev_data[27]``)  +34.4 (``up_data[22]``)
``g_slice[3]`` +41.1 (``ev_data[25]``)  +15.1 (``gr_data[5]``)
============== ======================== ======================

No slice port path fails. Over every path of the subsystem, those inside
the slices included, the flat run reads +7.18 ps of setup at SS (inside slice
0, ``timing_wheel.link2_hit``) and +8.79 ps of hold at FF (the top's scan
input of ``g_slice[0].u_link_port.entries[0][0]``, the path that the top's
sign-off names) in ``func``, and the shift mode is met.

At the top, the queue manager streams have 450 ps of input and output delay
against ``core_clk`` and the register port 2.0 ns against ``ctl_clk``.


Resets
======

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low, and both
clocks must run during either reset. Each domain has one two-flop
synchronizer, which asserts with the pin and releases on the second clock
edge. Each slice has its own synchronizer on the raw ``core_rst_n``.

================ ============================ ===========
Reset            Minimum length               Time
================ ============================ ===========
``core_rst_n``   16 ``core_clk`` cycles       17.9 ns
``ctl_rst_n``    8 ``ctl_clk`` cycles         32 ns
================ ============================ ===========

After a core reset each slice sweeps its memories for 256 cycles. Counting
the first cycle after the reset as cycle 0, the sweep takes cycles 1 to 256,
``ev_ready`` rises in cycle 258 and ``up_ready`` is first 1 in cycle 260.
The top's port stages can take a few events during the sweep and hand them
on in order.

The two resets are independent, and either can be applied alone.

* A core reset alone clears the slices, the register block, the rate engine
  and the dispatch. An update in progress is lost, and the policy table keeps
  its contents. A clear of the policy table stops at the reset. A register
  request that meets the core reset before the core domain carried it out
  is refused with ``reg_err``.
* A control reset alone clears the ``ctl_clk`` side of the bridge. A request
  in progress is abandoned without ``reg_ack``, and a write that had reached
  the core domain took effect at most once. Traffic, registers and a clear
  of the policy table are untouched.

After a core reset the queue manager and the control plane must follow this
order.

1. The queue manager starts again with 16 credits per slice and every
   session idle, and returns no credit before the slice grants, since a
   credit returned in the first cycle after the reset or during the sweep
   sets ``credit_error``.
2. The control plane may issue register requests once the bridge sees the
   end of the core reset, about 4 ``ctl_clk`` cycles after ``core_rst_n``
   rises. A request that the bridge takes earlier is refused with
   ``reg_err`` and has no effect, so it must be issued again.
3. If a clear of the policy table was running when the reset came, the
   control plane starts it again and then writes the policy words of its
   sessions again.
4. The control plane resends the rates of its sessions (RATE_SESSION, then
   RATE_NET). A rate written during the sweep is taken and its message waits
   for ``up_ready``.

After power-up the policy table holds undefined words. The control plane
clears it with a POLICY_CMD write of 3, which takes 2,048 ``core_clk``
cycles (2.29 us), and polls STATUS until bit 1 (clearing) reads 0. Bit 2
(cleared) then reads 1, unless a core reset stopped the clear, which must
then be started again. The control plane then writes the policy word of
every session it uses (POLICY_INDEX, POLICY_LO, POLICY_HI, POLICY_CMD = 1)
before that session's first rate update. A rate update for a session left
cleared sets STATUS.no_policy and sends nothing. The details are in the
plan (sections Rate updates and Resets) and in the interface specification
(sections Policy table clear and Resets at the register port).


Scan
====

Each slice has eight chains and the top four. A chain holds flops of one
clock. At the top chain 0 holds the ``ctl_clk`` flops and chains 1 to 3 the
``core_clk`` flops. The chains are stitched by location after placement.

============== ===== ================================================
Port           Width Use
============== ===== ================================================
``scan_en``    1     Shift enable, 0 in functional operation
``scan_mode``  1     Test mode, 1 for the whole test
``scan_in``    36    [3:0] top chains, bit 4 + 8i + j for chain j of
                     slice i
``scan_out``   36    As ``scan_in``
============== ===== ================================================

========= ======= ================= ========================
Level     Chains  Flops a chain     Run
========= ======= ================= ========================
Slice     8       892 to 898        "Release 1.1", scan shift
Top       4       92 to 832         "Release 1.1", scan shift
========= ======= ================= ========================

In ``shift`` both clock ports take the tester's 100 MHz clock in phase, with
``scan_mode`` held at 1 and ``scan_en`` free, so shift and capture are both
timed at 10 ns. ``scan_en`` and ``scan_mode`` fan out over the whole die
into every slice, so the top times them against ``core_clk`` with 100 ps of
input delay. The chain ends have 450 ps, each against its chain's clock.
In ``func`` ``scan_en`` is held at 0, ``scan_in`` is don't-care and
``scan_out`` must not be sampled. Shift setup was met with +842 ps at the
top and +1,097 ps in the slice in release 1.1, and hold reads as in
``func``.


Clock-domain crossings
======================

``core_clk`` and ``ctl_clk`` are asynchronous, and every crossing at the top
is in ``ctl_bridge`` or a reset synchronizer. The constraints bound the
crossings in ``func`` to one ``core_clk`` period (1,120 ps, clock latency
ignored) in both directions and drop hold between the clocks. These
exceptions are in the SDC of each mode and must be kept.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - From
     - To
     - Scheme
   * - ``u_ctl_bridge.request``
     - ``u_ctl_bridge.u_request_sync``
     - Two-flop ``bit_sync``, request level of the four-phase handshake
   * - ``u_ctl_bridge.acknowledge``
     - ``u_ctl_bridge.u_acknowledge_sync``
     - Two-flop ``bit_sync``
   * - ``u_ctl_bridge.core_down``
     - ``u_ctl_bridge.u_core_down_sync``
     - Two-flop ``bit_sync``, core reset state held at least 20 core cycles
   * - ``u_ctl_reset.sync[1]``
     - ``u_ctl_bridge.u_ctl_down_sync``
     - Two-flop ``bit_sync``, control reset state held at least 8
       ``ctl_clk`` cycles
   * - ``hold_write``, ``hold_address``, ``hold_wdata``
     - ``access_write``, ``access_address``, ``access_wdata``
     - Held data, loaded three ``ctl_clk`` cycles before the request rises
   * - ``response_rdata``, ``response_error``
     - ``reg_rdata``, ``err_flag``
     - Held data, stable while the acknowledge is high
   * - ``core_rst_n``, ``ctl_rst_n``
     - ``u_core_reset.sync``, ``u_ctl_reset.sync``
     - Reset synchronizers, asynchronous clear only
   * - ``core_rst_n``
     - ``g_slice[*].u_slice.core_rst_n``
     - The slice's own reset synchronizer
   * - ``scan_in``
     - ``g_slice[*].u_slice.scan_in``
     - Scan input of each chain's first flop, held off by ``scan_en`` in
       ``func``

In ``shift`` both clocks come from the tester in phase, so the crossings get
the single-cycle setup check of the test clock. The test captures nothing
across the clocks.


Power from the workload
=======================

The power figures come from the sign-off run's workload activity
(``test=workload``, mode ``func``, TT corner). The activity comes from a
simulation without cell delays, so glitch power is left out.

============================ =========== ========================
Part                         Power (mW)  Run
============================ =========== ========================
Slice, total                 95.4        "Release 1.1", slice
Slice, of which SRAMs        72.6        "Release 1.1", slice
Top, total                   424.5       "Release 1.1", top
Top, of which macros         415.6       same run
Four slices in that figure   381.5       same run, 95.4 mW a slice
Policy SRAMs (derived)       34.1        415.6 - 381.5
Top's own logic (derived)    8.8         424.48 - 415.64
============================ =========== ========================


Estimates
=========

The SRAMs come with a typical-corner model only, and the same view is used
at SS and FF with 10% derates. Every figure that rests on them is therefore
an estimate: slack on paths that start or end at an SRAM, the power and IR
drop figures (the IR analysis takes 4.0 mW per ``fakeram_256x64``, 2.5 mW
per ``fakeram7_256x32`` and 6.0 mW per ``fakeram7_2048x39``), and the SRAM
share of the power. Their layout is not in the GDS either.


Open items at hand-off
======================

No item stands open: both levels pass every check of the sign-off command
in release 1.1, with and without ``--release``, and flat timing of all four
placements, the scan shift simulation and the own target checks pass.
Three margins are thin and worth a look at integration: the top's setup at
SS (+10.4 ps, from the input port ``qm1_ev_valid`` into slice 1's qm port
skid), its hold at FF (+8.8 ps) and its worst slew (311.9 ps on
``wire374`` against 320).
