Third full sign-off runs, flat timing and the single rebudget
=============================================================

Both levels were rebuilt with the changes of runs/slice_route_third.rst
and runs/top_route_third.rst and judged by full runs of the sign-off
command, each with ``--record``:

* Slice, ``signoff run signoff/shaper_slice.toml -j 4 --record``, on the
  layout of the flow and RTL of commit c524f57.
* Top, ``signoff run signoff/smilax_shp.toml -j 8 --record``, on the same
  commit's flow with the ECO stage's reroute guard.
* Flat timing, ``scripts/flat_timing.py`` on the netlists and parasitics of
  both sign-off runs, both modes, SS and FF, all four placements.

Slice
-----

::

    SIGNOFF OPEN shaper_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.033492 ns (at least 0), store.bank[1].unit.ram.macro/rd_out[14] to scaler.operand_length[13]$_DFF_P_/D; 7 of 15077 endpoints miss, by 0.17 ns in all
    fail hold/func/FF: -0.001285 ns (at least 0), scan_in[0] to store.bank[1].unit.entry_word[4][31]$_DFFE_PP_/SI; 1 of 15077 endpoints miss

Every other check passes, electrical (no pin over the slew limit, against 12
before) and mutants (26 of 30, 16 of 20 in control) among them. The setup
miss is the session bank's SRAM read through the bank read mux into the
length scaler's operand adder (six endpoints) and one write-data path into
an SRAM (-15 ps). The SRAM clock cannot be pulled earlier for the read,
because the write data into the same macros has no slack left. The hold
miss is the first flop of scan chain 0 behind its port, 1.3 ps short at FF.

========================== ================ ================
Figure                     Second sign-off  Third sign-off
========================== ================ ================
Setup, func SS             -107.5 ps (153)  -33.5 ps (7)
TNS, func SS               -1.23 ns         -0.17 ns
Hold, FF                   +13.5 ps         -1.3 ps (1)
Slew pins over the limit   12               0
Mutants (all, control)     23/30, 16/20     26/30, 16/20
Power (workload)           95.2 mW          95.2 mW (macros 72.6)
IR drop                    0.63%            0.63%
Utilization                58.7%            58.8%
========================== ================ ================

Top
---

::

    SIGNOFF FAIL smilax_shp (not signed off): 25 passed; failed: slack, clocks; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row smilax_shp:slack: remove the row
    fail pending/*: nothing fails under the pending row smilax_shp:clocks: remove the row

Setup and hold pass in both modes (func SS setup +73.2 ps, FF hold
+8.3 ps), and clocks pass (clock pin slew 29 ps). DRC (0 violations), LVS,
IR (1.38% VDD, 1.16% VSS; with the slice's 0.63% the sum is 2.01%, and
``scripts/check_ir_split.py`` passes), mutants (27 of 30, 15 of 20 in
control) and power (423.3 mW with the four slices counted at their own
runs' 95.2 mW, 8.5 mW of the top's own logic; an estimate, since the
SRAM models are typical only) pass.

The update link no longer limits the top: setup and hold pass in both
modes, and the port skew and clock pin slew of the last run are gone. What
remains in electrical is slice 2's link and scan wiring. Ten ``up_data``
pins of slice 2 are driven by INVx1 cells of ``u_link_port`` over long wires
(worst 357 ps against 320 ps at SS), because nothing holds ``link_port``
beside its slice (review finding C11). The eight ``scan_out`` ports of slice
2, wired straight from the slice pins so that no buffer stands where there
are no rows, fail the check that every switching port has a buffer::

    fail slew/func/SS: 10 pins over; worst _12176_/Y 0.357 ns (at most 0.32), _12170_/Y 0.3503 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[20], scan_out[21], scan_out[22], scan_out[23], scan_out[24] and 3 more

The pending rows for the top's slack and clocks were read before they were
removed from the open list, so the run lists them as rows with nothing
under them; both checks themselves pass.

Flat timing
-----------

::

    session       setup (ps)  hold (ps)
    func_slow         -22.59       8.32
    func_fast         290.33       9.31
    shift_slow         650.8       8.32
    shift_fast        797.62       9.31
    0 slice port paths fail
    FLAT TIMING FAIL: setup -22.6 ps in func at slow

The only setup miss is the slice's own SRAM read path, -22.6 ps in each of
the four placements (the same path as in the slice's sign-off, 11 ps better
with the top's tree in front of it). Hold is met everywhere, the worst being
+9.3 ps inside the top. At the slice ports the worst hold is +13.6 ps
(``ev_data`` of slice 2, against -45.2 ps in the last flat run), which
confirms the corrected timing views (runs/slice_view_hold.rst). Every port
meets the first budget in all four placements.

========== =========================== ============================
Placement  Setup SS, worst (ps)        Hold FF, worst at ports (ps)
========== =========================== ============================
slice 0    -22.6 (inside the slice)    +11.6 (gr_data)
slice 1    -22.6 (inside the slice)    +27.7 (gr_data)
slice 2    -22.6 (inside the slice)    +13.6 (ev_data)
slice 3    -22.6 (inside the slice)    +28.0 (gr_data)
========== =========================== ============================

The rebudget
------------

``scripts/rebudget.py`` made the single rebudget from this run. The rules
and the table by port group are in the plan (section Budgets), and the
record per bit is runs/budget_record.csv. The largest changes are
``up_ready`` (280 to 720 ps, since the new link stage spends up to 634 ps
after it), ``up_data`` (up to 645 ps), ``gr_credit`` (575 ps) and the
``ev_data`` bits (250 to 415 ps, and a hold budget down to -30 ps). The two
layouts above were built against the first budget. The slice is next closed
against the new set, its views written, the top rebuilt on them, and flat
timing run again with the set unchanged.

Not checked
-----------

The flat tool's per-port hold figures read higher than the worst path
through the pin on 11 of 276 inputs in the last flat run (up to 45 ps on
``gr_credit`` of slice 0), found while the timing views were compared; the
rebudget uses the early arrivals, not those slacks, for the input hold
budgets, but the table's hold column carries that error. The scan shift
simulation passes on both final databases (36 chains, 92 to 898 flops, 0
mismatches). ``scripts/check_targets.py`` passes on the slice and fails on
the top, on the 16 chain ends of slice 2 that now stand on the east edge.
