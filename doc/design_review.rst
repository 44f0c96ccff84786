=======================
Smilax-SHP: plan review
=======================

The plan was reviewed by engineers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it across
both levels, in ordinary operation, at the limits, on errors and mode changes,
and against the budgets. Each finding came with a failing case, and the plan
was fixed before any RTL was written. The fixes are part of the plan and the
interface specification. R15 came from a second reading of the fixed plan and
was handled the same way. A run is named by its testbench (slice or top) and
its ``+test`` argument, or by its unit run under ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A backlogged 10 Mb/s session with 1,500-byte packets has E about
       1.08 M cycles ahead, beyond the 65,536-cycle horizon, so it is parked.
       The word held only the finish time, so the pop could not tell it from
       a due session. It was granted once per turn, at about 164 Mb/s, and
       all sessions below that rate failed the same way.
     - Serious
     - Charge on departure. T holds E while the session is linked or
       granted, with a two-bit state, and the pop relinks a session whose E
       lies beyond the real-time slot.
     - Slice ``+test=horizon`` (a parked and a due session in one slot) and
       ``+test=rates`` (the 10 Mb/s session's spacing against the model)
   * - R2
     - The scrub fired only at 2^27 cycles, the wrap point of the compare, so
       a session idle for 150 to 300 ms looked 150 ms in the future. Three
       16,383-byte charges at 2 Mb/s, or one 1,500-byte ATM frame at
       64 kb/s, pushed the finish time past the window and made the session
       look eligible.
     - Serious
     - T is 33 bits of 1/16 cycle, compared modulo 2^29 cycles. The charge
       saturates at now + 2^27 cycles and the scrub lifts an idle T older
       than 2^27 cycles. The lowest exact rates (0.96 Mb/s and 90 kb/s) are
       stated.
     - Unit run ``tests/time_window`` at each edge of the window, slice
       ``+test=rates`` down to the lowest exact rates
   * - R3
     - With grants held back, S = 490 and R = 500. A link 1,014 slots ahead
       lands in slot 490, inside the range being served, and is granted
       72 us early. The park slot R - 1 also lay in that range, so parked
       sessions cycled through the pop.
     - Serious
     - The horizon counts from S and a session beyond it parks at S - 1. R
       does not pass S + ``WHEEL_SLOTS`` - 1 and sets ``overrun`` when held.
     - Slice ``+test=horizon`` with credits held back for 300 and for 1,100
       slot times while sessions link near the horizon
   * - R4
     - CHARGE of 1,500 bytes for a session in frame cycle 0 and another
       event of that session in cycle 1. The second read the old T from the
       bank and was granted at once, 120 us early. Two cycles apart failed
       the same way.
     - Serious
     - Each event's session is compared with the events still ahead of the
       add, and a match takes T and eligibility from the add.
     - Slice ``+test=hazards`` with two events of one idle session adjacent
       and two cycles apart
   * - R5
     - The macros have no write mask, so an update is a read-modify-write.
       An event and an update of one session both read the same word, and the
       later write loses either the new rate or the charge.
     - Moderate
     - Updates enter the write-back queue as a field merge. The frame budget
       counts them (up to 15 of 24 session-bank cycles).
     - Slice ``+test=hazards`` with an update one cycle after an event of
       its session, then backlogged traffic at the new rate
   * - R6
     - The register port used a toggle handshake. A core reset alone
       cleared the core's toggle, so a request during the reset was
       acknowledged without being done, or the last access was replayed
       after it. A control reset alone failed the same way.
     - Serious
     - A four-phase level handshake, idle at 0 on both sides. Each side's
       reset state is synchronized into the other, and a request that meets
       a reset is refused with ``reg_err``.
     - Top ``+test=resets``, each reset alone at its minimum length in every
       cycle of a transfer, after odd and even transfer counts
   * - R7
     - At 768 or 1,536 slots, slot numbers taken from absolute time jumped at
       the wrap, because 2^22 slots is no multiple of either. Banking by
       ``slot[1:0]`` gave 192 or 384 rows against the macro's 256.
     - Moderate
     - R and S count modulo ``WHEEL_SLOTS``, links are placed relative to R,
       and the slot banks interleave by slot mod (``WHEEL_SLOTS`` / 256).
     - Unit run ``tests/wheel_sizes`` at 768 and 1,536
   * - R8
     - 2,048 sessions at 195.3 Mb/s with 84-byte frames all link 48 slots
       ahead into one slot bank. Two read-modify-write links per frame need
       four accesses in three cycles, so throughput falls to 446 Mpps, and
       the second link reads a stale tail and loses a session.
     - Serious
     - A cache of recently linked slot words forwards head and tail and
       merges writes, so a link costs at most one slot-bank write.
     - Slice ``+test=equal_rate``, ``FIGURE mpps`` at 595.2
   * - R9
     - The ``up_`` wires from the west strip reach slice 2 about 330 um
       further than slice 0, about 160 ps more on M4, so one budget could
       not fit all four instances.
     - Moderate
     - ``link_port`` puts a valid/ready register stage beside each slice, so
       a top flop drives or takes each slice port.
     - First top placement (arrival at every slice pin in all four
       instances) and the flat timing run
   * - R10
     - The policy word is full, so reading back 8,192 effective rates would
       need four more macros or 131,072 flops. The slice had no path for its
       errors to the top.
     - Moderate
     - The top reads back the last update only. The slice drives
       ``st_flags[7:0]``, cleared by an update-link message.
     - Top first synthesis (four macros at the top) and top
       ``+test=registers`` reading a provoked error
   * - R11
     - With head = tail = H in flops, a pop of H and an append in one cycle
       lost the appended session or granted H twice. A pop chased a stale
       next pointer whose write was still queued. A load between an append's
       read and write missed the new tail, and a bitmap bit left set
       reloaded a drained slot.
     - Serious
     - The bitmap bit is cleared at load, appends to the slot in service go
       to the flops, the last tail's next pointer is forwarded to the pop,
       and a load waits for or takes over pending appends.
     - Slice ``+test=hazards``, one case per ordering, with one grant per
       linked event checked
   * - R12
     - With the wheel keeping up, only one slot is due, holding about 42.7
       sessions per 64 cycles. A two-cycle pointer chase gives 32 grants in
       that time, and pops in the two packet cycles alone leave no margin,
       so the lag grows.
     - Serious
     - A one-cycle pointer chase, pops in all three frame cycles and the next
       list's head and tail prefetched.
     - Slice ``+test=workload`` (``FIGURE mpps`` and the late grants) and
       ``+test=equal_rate`` with all sessions in one slot
   * - R13
     - The credit round trip is at least 8 cycles, so fewer than 6 credits
       cap the rate. An event granted directly and also linked is granted
       twice, and a direct grant ahead of an eligible event still in flight
       to the wheel reorders grants. The uncontended latency is exactly 8,
       so one added stage breaks it.
     - Moderate
     - 16 credits after reset. Direct grant and link are exclusive, and
       wheel-bound events in flight count as eligible. The bank read is
       issued from the pins, and the counting rule is stated.
     - Top ``+test=latency`` in every frame phase, slice ``+test=workload``
       at 16 credits, grant order checked in slice ``+test=hazards``
   * - R14
     - The event, tail append, pop, update and scrub each wrote all 64 bits
       from their own copy. A session linked into the slot in service and
       popped at once had its pop write (granted) overtaken by its event
       write (linked), so it sat in no list and was not granted again.
     - Serious
     - One ordered write-back queue per bank, in which each write merges the
       fields of the writes ahead of it.
     - Slice ``+test=hazards``, an update swept 0 to 8 cycles around an
       event of its session, and a link into the slot in service popped at
       once
   * - R15
     - S can pass a slot whose link is still in flight. S = R = 100 with slot
       100 empty, and an event targets slot 100, but its bitmap bit is set a
       few cycles later. R moves to 101, where a session waits, the search
       picks 101 and S passes slot 100. The session then waits a full turn,
       1,023 x 64 = 65,472 cycles (73 us).
     - Serious
     - The search counts the target slots of links in flight as occupied, so
       S never passes one.
     - Slice ``+test=hazards``
