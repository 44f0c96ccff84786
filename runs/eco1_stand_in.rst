ECO 1 on a stand-in top
=======================

The layout ECO of the policy table clear (doc/eco1_policy_clear.rst) is a
scripted stage on the released top's routed database. Release 1.1's
database did not exist when the stage was written, so it was run on the
routed top of the sixth sign-off run (``6_final.odb`` of commit 47fa9ea,
the same RTL and synthesis) with that run's slice views, at commit 3118ae9
with ``ECO1_START`` and the slice paths pointed at that build. These are
that trial's figures; the ECO on release 1.1 and its sign-off are still to
be made.

The trial's layout figures are wrong where they rest on the change's own
wires: a later trial (last section) found that the stage left every one of
the change's new nets without a guide or a wire, and only sign-off's
routing and lvs checks, which this trial did not run, showed it. So the
"nets routed again", the routing violations and the timing after the ECO
below count the released nets only, and the new cells' paths were timed
without wires.

The stage
---------

=============================== ===========================================
Step                            What it does
=============================== ===========================================
``make eco1_delta``             synthesizes ``eco/eco1_delta.sv``, the change
                                written over the released top's nets, with
                                the top's synthesis settings, and lists its
                                cells (``eco/delta_cells.py``): 174 cells, 14
                                of them flops
``make eco1_layout``            ``eco/eco1_layout.tcl``: finds each port's
                                net by query (``eco/eco1_ports.tcl``), adds
                                the cells, swaps the flops to their scan
                                twins, legalizes the new cells with every
                                released cell locked, ties each new flop to
                                the clock leaf and scan enable of the nearest
                                released flop, stitches the 14 flops into one
                                scan chain, and routes the touched nets again
``make eco1_hold``              ``eco/eco1_hold.tcl`` chooses hold buffers on
                                the routed ECO's extraction, with every
                                released net marked dont_touch;
                                ``eco/eco1_hold_apply.tcl`` inserts them on a
                                fresh load and routes their nets again
``make eco1_finish``            ``eco/eco1_finish.tcl``: fill, the neighbour
                                and end-cap guards of the flow's ECO stages,
                                the change list, database, DEF, netlist and
                                SDC, then extraction and timing
``make eco1_final``             GDS with the slices merged and one SPEF a
                                corner, as for the released top
``make eco1_synth``             the patched RTL's synthesis with the top's
                                settings, for the equivalence check
=============================== ===========================================

Two choices come from what the first tries showed:

- The operation and state registers of the register block are one-hot
  after synthesis. The first delta changed the D pin of the EXECUTE bit,
  and the equivalence check against the patched synthesis failed on that
  one register: the correction was right in the reachable states only. The
  delta now changes the one input of that bit's own fan-in cone that reads
  IDLE (``cone`` rows of ``eco/eco1_ports.tcl``), which gives the patched
  machine's next state in every state.
- Placed at the mean of their released pins, the new cells went into the
  channels between the policy macros and under slice 3, which carry the
  released wiring. The start points are now held to the rows above the
  macros (x 2 to 112 um, y 180 to 200 um; those rows were 10% filled and
  the rows above them empty).

Figures
-------

============================== ===================== ======================
Figure                         Stand-in, released    After the ECO
============================== ===================== ======================
Cells added                                          174 of the change and
                                                     43 hold buffers
Released cells moved           0                     0 (sign-off ``frozen``:
                                                     cells_moved,
                                                     cells_removed and
                                                     cells_resized 0,
                                                     cells_added 217)
Nets routed again                                    343 (the stage's list;
                                                     sign-off counts 287
                                                     released nets rerouted)
Released nets beside them                            66 of 18,208 (0.36%;
changed                                              the guard stops at 1%)
Routing violations             0                     0 (2,765 after the first
                                                     iteration of the change's
                                                     route, 203 in the hold
                                                     buffers' route)
End-cap patches                28,448                28,931
Setup at SS, flow's extraction +48.97 ps             +45.50 ps
Hold at FF, flow's extraction  +4.21 ps              +4.22 ps (-37.97 ps
                                                     before the hold buffers)
Slew and capacitance           no violator           no violator
============================== ===================== ======================

The hold misses before the repair were on the new paths from the row
counter to the macros' address pins: the macros' clock arrives 113 ps after
the counter's, against the macros' 50 ps hold time. Estimated wires read
those paths at +9.9 ps, so the repair is chosen on the routed extraction.
The worst setup path through a new cell has +158.5 ps (slice 3's link flags
to ``read_value[1]``), and the worst hold path through one +16.1 ps
(``access_wdata[15]`` to ``operation[1]``). The 3.5 ps setup loss is on a
released path that no new cell is on.

Checks run on the trial
-----------------------

- ``signoff run signoff/smilax_shp_eco1.toml --only equiv,frozen`` on the
  finished trial: equiv 6 of 6 (the ECO'd netlist equals the patched RTL's
  synthesis), frozen 4 of 4 (pins, pin order, outline, placement).
- ``tests/scan_shift/run.sh`` on the placed trial, before routing: all 36
  chains shift, 0 mismatches; the chain of ``scan_in[1]`` grew from 832 to
  846 flops.
- The stage's guards were each seen to stop it: a ports file without the
  row for ``csr_ready`` (FLW-2105), a row naming a net that does not exist
  (FLW-2101), and a ``cone`` row whose source flop does not reach the cone
  (FLW-2124, 0 pins). ``tests/eco1_delta`` runs the netlist reader on good
  and planted bad inputs.

Not run on the trial: the rest of the ECO's sign-off (bench, coverage,
mutants, drc, lvs, timing and the others), flat timing, and the scan shift
simulation on the routed result. The two routes took 53 and 67 minutes on
4 threads beside the release 1.1 run's own routes, at about 13 GB.

Second trial: the top of the port skew fix
------------------------------------------

The stage ran again at 717d4aa on the top of the port skew fix's trial
(runs/release_1_1.rst: the flow of 74e52a3 from the placed top of the
release 1.1 run of ed5415b), with that run's slice views.

- It stopped at its ports (FLW-2106): that top's hold repair had put one
  buffer on policy macro 0's ``address[7]``, and the buffer's output fed
  both the macros' buffers and the register block's read-back logic, so no
  load of the net led to the macros alone. A driven port now takes the
  macro-only branches deeper in the buffer tree (6e5cf68); the stage then
  found 182 port bits and moved 68 released pins. FLW-2106 still stops it
  on a row that names a net without such loads (``write_old driven
  core_rst``).
- It then ran to the end: 174 cells of the change and 32 hold buffers,
  334 nets in its lists, 48 released nets beside them changed, +10.70 ps
  setup and +7.59 ps hold by the flow's extraction.
- Sign-off's layout checks on the result (``--only
  equiv,frozen,slack,electrical,clocks,routing,lvs,placement,structure,sdc,constrained``)
  passed equiv, frozen, slack (+12.9 ps setup, +7.6 ps hold), clocks and
  electrical, and failed routing and lvs: 148 of 19,700 nets open, all of
  them the change's. ``eco1_routed.odb`` held no wire on any of the 174 new
  nets: the incremental global route was started only ahead of the route,
  after the nets had been made, so it gave them no guides, and the detailed
  route, which routes guided nets, ended with no violation. The hold
  session, which starts it ahead of its edits, routed the 26 new nets that
  its buffers touched.
- The incremental global route now starts ahead of every edit, and each
  session checks the nets it routes for wires (d4e64e4: FLW-2126 in the
  layout session, FLW-2147 in the hold session, FLW-2127 on every signal
  net of two pins or more in the finish session). FLW-2127 stops the
  finish session on this trial's hold database, naming 148 nets, all of
  them the change's, so no released net lacks wires.

Third trial: the stage's route fixed
------------------------------------

With d4e64e4 the stage ran again from the same top, which is byte for byte
release 1.1's routed top (``6_final.odb`` SHA-1 ea21f1b4...; the trial's
top and release 1.1's were made by the same flow from the same placed top):

- 182 port bits, 68 released pins moved, 174 cells of the change legalized
  (largest move 3.0 um), 302 nets to route; the layout session's wire guard
  (FLW-2126) passed. The hold session chose 7 buffers on 7 nets of the
  change and routed 14 nets (FLW-2147 passed); the finish session found
  every signal net of two pins or more with wires (FLW-2127) and wrote 181
  cells added, 309 nets routed again and 57 released nets beside them
  changed. +10.06 ps setup and +8.79 ps hold by the flow's extraction.
- Sign-off's layout checks (``--only
  equiv,frozen,slack,electrical,clocks,routing,lvs,placement,structure,sdc,constrained``,
  3 threads) passed all 11: routing 6 of 6 and lvs 7 of 7 with no open
  net, equiv 6 of 6, frozen 4 of 4 with no change to pins, pin order,
  outline or placement, slack +10.4 ps setup at SS and +8.8 ps hold at FF,
  port skew 33.3 ps at SS, worst slew 311.9 ps at ``wire374/A``.

Full sign-off, flat timing, scan shift and own checks on that result
--------------------------------------------------------------------

The ECO'd top of the third trial was then taken through the ECO's whole
sign-off configuration and the ECO's own targets, in a build that took the
release 1.1 run's slice, top and slice sign-off folders as they were (the
ECO's GDS carries the slice GDS of the release 1.1 run of ed5415b, which
differs from release 1.1's only in its header; the slice's final DEF is
byte-identical):

- ``signoff run signoff/smilax_shp_eco1.toml -j 12`` (checkout 7acca30,
  19:29 to 20:05 UTC on 2026-12-27) ended::

    SIGNOFF FAIL smilax_shp_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

  The one failure is ``record``: runs/signoff.csv holds no row for
  ``smilax_shp_eco1`` until a run with ``--record`` writes one, which
  ``make signoff SIGNOFF_RECORD=--record`` of the release run does. Every
  other check passed, among them drc (541 of 2,701 windows), lvs 7 of 7,
  routing 6 of 6 (0 of 19,673 signal nets open), equiv 6 of 6 (2,608
  registers and 520 macro inputs proved equal to the patched synthesis),
  frozen 4 of 4 (0 changes to pins, pin order, outline and placement;
  cells added 181, removed 0, resized 0, moved 0; nets rerouted 382 by the
  command's count), bench 16 of 16 (clear 2,071 cycles, 2,381 Mpps, grant
  latency 8), coverage and mutants with the released bars.
- Timing and slew against the released top (release 1.1's sign-off in
  brackets): setup at SS +10.37 ps (+10.40), on the same path from
  ``qm1_ev_valid``; hold at FF +8.79 ps (+8.80), on the same scan input of
  ``g_slice[0].u_link_port.entries[0][0]``; the change's own worst hold is
  +42.5 ps at SS and +23.4 ps at TT (``u_csr_block.last_session[6]`` to
  the scan input of ``u_csr_block.clear_command``); worst slew 311.9 ps at
  ``wire374/A`` (311.9); port skew 33.3 ps at SS, 20.3 ps at TT and 24.3 ps
  at FF (33.6, 20.6, 24.6); clock slew 27.3 ps at TT (27.3).
- ``make scan_shift_eco1``: SCAN PASS, the slice's 8 chains (892 to 898
  flops) and the ECO'd top's 36 (92 to 898 flops, the slices' joined
  through the top's ports), 64 bits compared a chain, 0 mismatches.
- ``make flat_timing_eco1`` (774 s; the first attempt was cut by the end of
  a session and ran again): FLAT TIMING PASS in func and shift at SS and
  FF in all four placements with the rebudgeted port set unchanged, +7.18 ps
  setup at SS and +8.79 ps hold at FF over all paths. Worst slice port per
  instance, setup at SS and hold at FF in ps: ``g_slice[0]`` +40.2
  (``ev_data[27]``) and +13.5 (``gr_data[3]``), ``g_slice[1]`` +87.7
  (``ev_data[27]``) and +22.5 (``gr_data[8]``), ``g_slice[2]`` +55.8
  (``ev_data[27]``) and +34.1 (``up_data[22]``), ``g_slice[3]`` +41.1
  (``ev_data[25]``) and +14.9 (``gr_data[5]``).
- ``make own_checks_eco1``: PASS. The ECO'd top's three ``core_clk`` chains
  hold 830 to 846 flops, the ``ctl_clk`` chain 92; the IR split reads VDD
  0.579% + 1.383% and VSS 0.567% + 1.164%, within 3% in sum.
- ``make handoff_collect`` on this build (8e7a14b) collected 20 files from
  the ECO'd top (HANDOFF PASS, 355,806 leaf cells in the flat netlist).
  The first two attempts, at 0d55dc4, stopped: the hand-off compared the
  top's views with the released top's sign-off configuration, and the
  stage's netlist held 239,119 filler and decap cells, which the flat link
  took for black boxes. 8c89ca4 mended both.

This is a trial, not a release: its stages were run one by one in a build
assembled from other runs' folders. Release 1.2 is one ``make signoff`` of
one commit from an empty build.
