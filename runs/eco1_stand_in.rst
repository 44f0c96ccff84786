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

The stage is being run again from the same top with that change.

