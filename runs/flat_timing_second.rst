Flat timing, second run
=======================

Run: ``python3 scripts/flat_timing.py --out build/flat2/final --jobs 2`` at
commit 993bdd1, the same command that ``make flat_timing`` gives. It timed
the top with its four slices flat (about 350,000 cells) in func and shift at
SS and FF, with propagated clocks, the top SDC as of commit 09f21c5 and the
slice budgets of flow/sdc/shaper_slice.sdc. The data are those of
signoff_first.rst: the slice layout from RTL d32d5a5 with the slice
sign-off run's netlist and SPEF, and the top sign-off run of the first
routed top (top_route_first.rst). Four sessions ran two at a time in
11 minutes 17 seconds. Each session read its parasitics in 62 to 67 s and
took 250 to 402 s in all, at about 8 GB. The verdict was FLAT TIMING FAIL,
on the slack below. The port figures are in build/flat2/final/flat_ports.csv
and flat_ports.txt.

Cause and fix
-------------

The first run merged the slice SPEF into the top's once for each instance.
The merge left the name map entries of the slice's port nets out but still
referred to their inner nodes by number, so the timer dropped every resistor
and capacitor inside the slice on those nets::

    Warning 1645: .../flat_slow.spef line 2147385, no name map entry for 336957.
    Found 2802 unannotated drivers.
    Found 416 partially unannotated drivers.

The 2,802 unannotated drivers were never the fault. Each of them drives no
load: 626 dummy clock loads in every slice and 138 at the top, and ten unused
outputs (rd_out[31:22]) of each of the four slot banks in every slice. The
416 partly annotated drivers were the slice port nets, 104 in each instance.

We now read the top's SPEF and then the slice's once for each instance with
``read_spef -path``, which joins the two parts of a port net at the port node.
Three traps showed up on the way, and the script's comments name them. The
top must be read first, because a top read after a slice read drops the
slice's part again. The reads must go without ``-corner``, because each
``-corner`` read replaces the set before it. No timing query may come
between the reads, or a driver keeps only its top part. A fourth trap is a
loss in the path read itself. It drops the coupling capacitors that sit on a
port node (slice 1's ``st_flags[1]`` showed 2.42 of its 3.44 fF), so the
script writes a copy of the slice SPEF with those capacitors grounded on the
port node. That is what the timer makes of every coupling capacitor anyway.

The completeness check is stricter than before. A driver without parasitics
passes only when it reaches no load, no driver may be partly annotated, and
every slice port net must show the sum of its top and slice SPEF totals as
wire capacitance within 1% and 0.01 fF (core_rst_n and scan_en count all four slices'
parts). Once by hand, outside the script, 16,740 top nets, 338 top port nets
and a sample of 4,000 nets of slice 2 all matched their SPEF totals within 1%.

======================================== =============== ===============
Figure                                   Merged SPEF     read_spef -path
======================================== =============== ===============
Drivers without parasitics               2,802           2,802
of them with a load                      not checked     0
Drivers partly annotated                 416             0
Warnings 1645 (no name map entry)        23,688          0
Port nets with both parts                not checked     424 of 424
Run time                                 19 min 19 s     11 min 17 s
======================================== =============== ===============

The check was seen to fail twice. With ``--without-spef 'g_slice[2].u_slice'``
(func, SS) it failed with exit 1 on 83,039 drivers without parasitics, 105
partly annotated and 107 of 424 port nets short. On the slice SPEF as
extracted, without the grounded copy, 28 port nets came out short by up to
1.0 fF (st_flags on every slice, scan_out on three).

Whole design
------------

======= ======= ============== ============== ============== ==============
Mode    Corner  Setup before   Setup after    Hold before    Hold after
======= ======= ============== ============== ============== ==============
func    SS      -107.46        -107.46        -117.3         -9.68
func    FF      +223.98        +223.98        -92.24         -24.76
shift   SS      -885.62        +468.14        -117.3         -9.68
shift   FF      -260.67        +668.78        -92.24         -24.76
======= ======= ============== ============== ============== ==============

The setup miss in func at SS is the slice's own
(``timing_wheel.grant_late``, as in its sign-off run). The shift setup
changed with the top SDC, because commit 09f21c5 took the cross-clock bound
out of shift, and the old worst path (scan_en to
``u_ctl_bridge.reg_rdata[16]/SE`` against 1,120 ps) has no such bound now.
The hold figures changed with the parasitics. The worst hold endpoint is now
``g_slice[3].u_slice/updates.header[24]``, behind ``up_data[24]``.

Ports
-----

Worst slack per port group and instance in ps, setup / hold, over SS and FF.
Data ports count in func, scan ports in func and shift. Every data port has
a setup budget of 280 ps, and a hold budget of 0 ps at inputs and -30 ps at
outputs, from the slice SDC. The top SDC sets no budget on the slice pins.

========== ====== ============= ============= ============= =============
Group      Dir    g_slice[0]    g_slice[1]    g_slice[2]    g_slice[3]
========== ====== ============= ============= ============= =============
ev_data    in     +246 / -20    +278 / -15    +292 / -21    +146 / -5
ev_valid   in     +252 / +26    +270 / +9     +255 / +10    +181 / +36
gr_credit  in     +660 / +159   +778 / +29    +659 / +117   +776 / +16
up_data    in     +722 / +2     +722 / -12    +599 / +24    +729 / -25
up_valid   in     +473 / +40    +422 / +43    +486 / +20    +388 / +50
ev_ready   out    +492 / +119   +488 / +130   +432 / +143   +387 / +177
gr_data    out    +502 / +108   +463 / +121   +592 / +119   +565 / +136
gr_valid   out    +669 / +84    +615 / +174   +302 / +314   +514 / +174
st_flags   out    +494 / +146   +517 / +164   +77 / +281    +410 / +124
up_ready   out    +381 / +166   +438 / +170   +240 / +239   +18 / +190
scan_en    in     +7104 / +204  +6470 / +665  +6271 / +805  +5873 / +726
scan_in    in     +9005 / +65   +8214 / +195  +7120 / +611  +8959 / +71
scan_out   out    +8738 / +344  +8344 / +456  +7914 / +619  +8687 / +363
========== ====== ============= ============= ============= =============

The share of the cycle that the top spends outside the slice is what the
rebudget will start from. Inputs stay within the 280 ps except up_data at
slice 2 (335 ps). Several outputs spend far more, with up_ready at 416 to
822 ps on all four slices, st_flags at 761 ps and gr_valid at 601 ps on
slice 2, ev_ready at 374 to 463 ps and gr_data at 212 to 364 ps. Their setup
slack is still positive, down to +18 ps at slice 3's up_ready.

Open
----

- Hold misses at slice inputs, at FF: ev_data on every slice (worst -21 ps,
  slice 2) and up_data on slices 1 and 3 (worst -25 ps). At SS up_data[24]
  of slice 3 misses by 9.7 ps.
- The rebudget from these figures has not been made, and the budget in the
  slice SDC is still the first one.
- Untimed pins: scan_mode has no load inside the slice, and up_data[31:30]
  are tied low at the top.
- Not checked: TT. The FF sessions read the same extraction as SS, because
  both sign-off runs wrote one set of parasitics for every corner
  (SS.spef and FF.spef are the same file). The SRAMs have one typical view,
  so paths through them are estimates. The script checks port nets only,
  and the inner nets were checked once on the sample above.
- The own-check self-test was not run as a whole. Its three flat-timing
  cases were run by hand and still fail as they should. merge_spef.py is
  no longer used by flat timing and stays only for the self-test's
  merge_units case.
