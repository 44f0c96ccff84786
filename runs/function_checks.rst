Coverage and mutants
====================

Both runs use the sign-off command's own groups on the RTL of commit d32d5a5
with the benches of commit 76dec7d, run by ``signoff run ... --only
coverage`` and ``--only mutants`` at two jobs each while the flow used the
rest of the machine.

Coverage
--------

=========== ======= ========== ====================================
Level       Lines   Branches   Runs (simulated time of all runs)
=========== ======= ========== ====================================
Slice       99.7%   99.5%      12 (8.3 s)
Top         97.9%   97.6%      12 (3.2 s)
=========== ======= ========== ====================================

Two slice points stay uncovered, without exclusions. The scrub of an idle
finish time older than 2^27 cycles needs about 134 M cycles, which only the
time-window unit run reaches, and a link that meets a busy slot port was
never produced. The top excludes the default arms of four state machines,
which hold only named codes, and the rate engine's fastest code, which needs
an effective rate above 914 Gb/s while the ceiling field stops at
67,108,863 kb/s.

Mutants
-------

=========== ============ ================ ===========
Level       All modules  Control logic    Wall time
=========== ============ ================ ===========
Slice       22 of 30     16 of 20         13.8 min
Top         26 of 30     11 of 20         34.1 min
Bars        26 of 30     14 of 20
=========== ============ ================ ===========

The slice misses its first bar and the top its second. New tests caught the
profile carry bytes read from the wrong index or stuck at reset, an inverted
bitmap word select, an inverted bank read bit and the update dispatch's
unreset message flag. The survivors are:

- in the session banks' write queues (entry allocation, the rate field of
  entry 4, partial-entry reads), which need several writes queued in one
  bank at once, which no test at the pins has set up;
- a bit of the real-time slot's start count that shows only after
  32,768 slots (2.1 M cycles), beyond the run time limit;
- the park test of the link horizon stuck at 0, where the pop relinks the
  wrapped session because its E is still ahead, so no grant moves;
- the search's next-word select, link-cache index and ``plus_bit`` logic,
  and ``up_ready`` held one extra cycle, which no check reads;
- at the top, slice-internal logic (cache, bank room, queue and search)
  that the top bench doesn't reach.

Two planted faults escaped every run and are listed as weaknesses: turning
off the slice's forward of fresh fields into an event that issues in the
cycle of a rate write, and bit 0 of the rest count of profile 7 in slice 3.

The slice bench's ``+test=random +seed=7`` failure was the bench's. It fixed
an event's allowed rate versions when the event was accepted at the pins,
although the event may be read from its bank up to five cycles later, after
a RATE update was accepted. The bench now keeps every version accepted
before the latest possible read, the run joined the sign-off runs, and a
copy of the RTL that writes the rate three cycles late fails it.
