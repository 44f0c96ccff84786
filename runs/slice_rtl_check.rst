Slice rtl check and the reservation counters
============================================

The sign-off rtl check pairs each flip-flop of the final netlist with a
register of the RTL, by name where the names agree and by structure where
they do not, and then proves the pairs' next states equal. On the routed
slice of the first full sign-off run it failed with 941 of 7,196 registers
and 10 of 772 SRAM inputs unmatched, while equiv and gatesim passed on the
same netlist. The netlist is correct. One register array changed its shape
and names in synthesis, and the check paired one of its words with the
wrong RTL register.

Cause
-----

session_store keeps one 3-bit reservation count per bank in
``logic [2:0] reserved [8]``. Yosys reads the array as a memory, and the
memory_share pass inside the flow's coarse synthesis merges its eight write
ports into wide ones::

  Widening base width of memory reserved in module session_store by factor 4.

memory_map then gives the flops the names of two 12-bit words. Bit
3k + i of netlist word w is bit i of bank 4w + k's count, so the netlist's
``store.reserved[1][2:0]`` is bank 4 and its ``store.reserved[0][5:3]`` is
bank 1. The check reads the RTL without that pass and keeps eight 3-bit
words.

=================== ================= =================== ==================
Register            RTL (as read)     Netlist             Pairing by name
=================== ================= =================== ==================
store.reserved      8 words x 3 bits  2 words x 12 bits   [0][2:0] right by
                                                          chance, [1][2:0]
                                                          wrong, 18 bits
                                                          without a name
=================== ================= =================== ==================

The other 34 arrays of the slice (the bank write queues, the link queue,
the link cache, the profile table and the event queue) keep the same words
and bit names in both, which we checked name by name against the
synthesized netlist.

The check took the colliding names as a pair, found them different, and
left the netlist's real bank 1 count without a partner. From its report::

  fail registers: 941 of 7196 registers' next states differ from the RTL:
       store.reserved[1][0], store.reserved[1][1], store.reserved[1][2],
       events.count[0], events.count[1] and 936 more
  note: 3 registers of the final netlist have no partner:
       store.reserved[0][3], store.reserved[0][4], store.reserved[0][5]

Everything that reads ``bank_room[1]`` then has an unproved input. This is
the event claim (``events.queue``, ``events.count``, ``ev_ready``), the
first pipeline stage, the wheel's pop choice, and bank 1's write queue with
its SRAM's address, ``ce_in`` and ``we_in``. equiv compares the final
netlist with the synthesized one, whose names are the same, so it never
sees the change. The check does handle renamed flops (it paired the other
15 renamed bits by structure), but a flop whose new name is another RTL
register's name is taken as that register and is not paired again.

Fix
---

signoff/shaper_slice.toml now lists the counters under ``[[retimed]]``
(``store.reserved*``), so the check does not trust their names. It then
pairs all 24 bits by structure and proves them, and the rest follows.

Both runs used the same routed slice (the layout of the first full
sign-off run) and the RTL at b6c408d, whose changes since d32d5a5 are
assertion guards only. They differ only in the ``[[retimed]]`` entry::

  signoff run build/rtlcheck/baseline.toml --only rtl -j 3 --out build/rtlcheck/baseline
  signoff run signoff/shaper_slice.toml --only rtl -j 3 --out build/rtlcheck/retimed

===================== ========================== ==========================
Item                  Before (baseline)          After (retimed)
===================== ========================== ==========================
registers             941 of 7,196 differ        7,191 of 7,196 proved
macros                10 of 772 differ           772 of 772 proved
points not proved     996                        5
random runs           not run                    0 differences in 64 runs
                                                 of 20,000 cycles
time                  266 s                      368 s
===================== ========================== ==========================

The five points that rest on the random runs are
``timing_wheel.link1_offset[3:0]`` and ``timing_wheel.result_offset[10]``,
which the proof leaves undecided. The list of points the baseline run left
unproved is the same as the first full run's.

Open points
-----------

The check's only failing item after the fix is its open-item row
(``shaper_slice:rtl``), which must now be removed. The full sign-off run
has not been repeated with the entry.

The entry is a workaround. A flow that keeps the array as eight words
would make it unnecessary. In a synthesis of session_store alone, mapping
that one memory before coarse synthesis stopped the widening and kept the
names ``reserved[0]`` to ``[7]``. On the whole slice the commands below
select that memory alone::

  proc session_store*
  memory_collect session_store*/m:reserved
  memory_map session_store*/t:$mem_v2

This has not been tried in a flow run, and the entry should be removed once
a layout built that way passes the check without it.
