=======================
Smilax-SHP: plan review
=======================

The plan was reviewed by engineers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it across
both levels, in ordinary operation, at the limits, on errors and mode changes,
and against the budgets. Each finding came with a failing case, and the plan
was fixed before any RTL was written. The fixes are part of the plan and the
interface specification. R15 to R19 came from a second reading of the fixed
plan and were handled the same way. A run is named by its testbench (slice or
top) and its ``+test`` argument, or by its unit run under ``tests/``.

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
   * - R16
     - A core reset alone, 16 cycles long, meets a RATE_NET write that the
       rate engine has taken and events held in the port stages. The reset
       clears the core side of the bridge, so without an answer from it the
       request hangs. An engine that ran on through the reset would send its
       RATE message after it, into a slice that had just swept the session,
       and LAST_SESSION would show an update that the reset had undone.
     - Serious
     - A request that meets a core reset before the core domain has carried
       it out is refused with ``reg_err``, and one already carried out is
       acknowledged. The rate engine, the dispatch, the link stages and the
       port stages are all cleared. Events offered from the first cycle after
       the reset reach the slice when ``ev_ready`` rises, and each slice
       starts again with 16 credits.
     - Top ``+test=reset_mid`` (in traffic, with register requests in
       flight), ``+test=reset_min`` (minimum length, credits returned during
       it, all sessions idle and 16 credits after it), ``+test=sweep_core``
       and ``+test=sweep_update`` (a core reset in each cycle of a POLICY_CMD
       or RATE_NET write, LAST_SESSION at 0 after each one)
   * - R17
     - A RATE_NET write for session 2047 of slice 0 is acknowledged 83 cycles
       after a core reset, while the slice sweeps. The session sits in bank 7,
       row 255, the last row the sweep writes. Had ``up_ready`` taken both
       beats during the sweep and the merge been written at once, the sweep
       would write the zero word over it, and the session would stay unshaped
       with LAST_SESSION showing the update as sent.
     - Serious
     - ``up_ready`` rises only after the sweep, in the first frame cycle 2
       after ``ev_ready`` rises, so the message waits at the slice pins in
       ``link_port``. A RATE merge also waits in the write-back queue, which
       does not drain while the sweep holds the bank port.
     - Top ``+test=sweep_update``: the header is taken at the first
       ``up_ready`` and an ARRIVE at the first ``ev_ready``, and a 20-byte
       DEPART_MORE after the grant spaces the next grant 320 cycles on
   * - R18
     - Credits held back at one port for more than 2^28 cycles. R stops at
       S + 1,023 and start(R) stays there. From about 2^27 cycles into the
       stall, a saturated CHARGE and an ARRIVE give an E more than 2^28
       cycles after start(R). The distance wraps, so the session is linked at
       R and granted as soon as credits return, up to 150 ms early. A session
       linked when the stall began reads as not late once its wait passes
       2^28 cycles. A DEPART_EMPTY reported that long after its grant leaves a
       T that the compare and the scrub both take for a time ahead, and the
       next ARRIVE waits up to another 300 ms.
     - Moderate
     - The queue manager must report each departure within 2^27 cycles of
       its grant and must not hold back all credits for that long. The two
       limits add up to the 2^28 cycles over which the compare is right, so
       no E or T leaves the window and R never lags ``now`` by more than
       2^27 cycles. Beyond them the outcome is not specified.
     - Unit run ``tests/time_window``, in the reference model only. Its
       window checks hold every credit for 2^27 - 65,536 cycles. The session
       linked at the start must be granted late, and a session charged to
       the limit and linked at the end must not be granted early. With the
       hold at 2^28 + 65,536 cycles that session is granted at once and the
       check fails. The model's late flag does not wrap as the RTL's does, so
       only the early grant shows there. The RTL is not simulated with
       credits held that long, and its slice run holds them for 250 cycles
       across the wrap.
   * - R19
     - A session idle for 10 ms (8,928,000 cycles) has T that far behind
       ``now``. A CHARGE of 200 bytes at 16 cycles per byte must set T to
       ``now`` + 3,200 cycles. A charge that added the scaled length to the
       old T, without max(T, now), would leave T millions of cycles in the
       past, and the next ARRIVE would be granted at once. An ARRIVE right
       behind the CHARGE, which takes T from the add, fails the same way.
     - Serious
     - CHARGE sets T = max(T, now) + scaled length, saturated at
       ``now`` + 2^27 cycles, and ARRIVE sets E = max(T, now), whether T
       comes from the bank or from the add.
     - Top ``+test=charge_idle``, CHARGE and ARRIVE adjacent or 50 cycles
       apart, with T from a departure or from the sweep. The sign-off run
       idles 8,000 cycles, longer than the old T's lead and the charge
       together, which is all that max(T, now) can see. The 10 ms idle time
       is the same test with ``+idle_cycles=8928000`` and
       ``+watchdog=9500000``, which passes in about 4 minutes and is run by
       hand

Reviews of RTL changes after the freeze
=======================================

Two RTL changes came after the freeze, the late flag of the wheel's pop and
the update link. Before its RTL landed, each was read by an engineer who had
no part in it and was given only the proposed change and the plan and
interface sections it touches. The reviewer worked concrete cases through
the change cycle by cycle. Each finding is a row below, with the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Finding
     - Severity
     - Action
     - Covered by
   * - C1
     - The wheel's late flag moves from a flop loaded in the pop's return
       cycle to logic in the decide cycle, on the held word and ``now``. The
       flag is the same in every decide cycle because ``now`` advances by
       exactly one in between, and ages of 1,024 (not late) and 1,025
       (late), a negative age, a chase through three sessions, back-to-back
       pops and a pop beside a direct grant all work as before.
     - None
     - None
     - Slice ``+test=late_edge`` (ages 1,023 to 1,026 at the port), the
       bench's exact late check on every grant with a known E
   * - C2
     - The slice bench could not see a one-cycle shift of the late
       boundary. Its late check allowed a window of four cycles, an age of
       1,025 never occurred and 1,024 once.
     - Moderate
     - An exact late check for every grant whose E the bench knows, and a
       directed test at the boundary
     - Slice ``+test=late_edge``, which fails on a copy with the compare
       16 sixteenths early or late
   * - C3
     - A reset while a pop is in its return or decide stage, and a rate
       update merged into a session in its pop's decide cycle, had no test.
     - Moderate
     - Directed tests
     - Slice ``+test=pop_reset`` (reset 0 to 3 cycles after the first
       credit) and ``+test=pop_update`` (update swept -3 to +3 cycles around
       the decide)
   * - C4
     - The wrap of ``now`` at 2^29 cycles is not simulated. The flag rests on
       ``now16 = {now, 4'b0}`` advancing by 16 modulo 2^33, which holds
       across the wrap.
     - Minor
     - Reaching the wrap from the pins takes 2^29 cycles, about 50 minutes
       of simulation, so a bench of its own moves the slice's time counters
       forward after the sweep, all by the same multiple of 192 cycles, to a
       few thousand cycles before the wrap.
     - ``tests/time_wrap`` (linked sessions, parked pops, CHARGE, late
       grants at ages 1,023 to 1,026 sixteenths and a held wheel across the
       wrap, and the same traffic across bit 15 of the slot count, checked
       against the reference model), which fails on a late compare without
       the modulo and on bit 15 of the slot count stuck at 0
   * - C5
     - The new late path ends at the ``gr_data`` port register, and the
       pop's due test still has a 23-bit subtract behind the bank read.
     - Moderate
     - Judged by the slice's sign-off timing
     - Slice sign-off, slack
   * - C6
     - The update link with a second valid/ready stage beside the dispatch
       kept logic at the far end of both cross-die wires (an accept gate and
       64 enables, or a ready gate and 64 enables), so the change did not
       meet the plan.
     - Serious
     - The link became a credit link. ``link_send`` sends only with a
       credit, ``link_port`` takes each beat into flops and returns a credit
       per beat the slice takes, so every cross-die wire runs flop to flop.
     - ``tests/link`` (dispatch, both stages, modelled slices with random
       stalls and resets)
   * - C7
     - ``link_send`` was missing from the top's file list, so the four-state
       reset check could not build the top.
     - Serious
     - File list fixed
     - ``tests/xcheck``
   * - C8
     - ``up_valid`` and ``up_data`` came from the queue through a read mux,
       while the slice's input budget assumes a flop, and clock to
       ``up_data`` rose from 129 to 339 ps on a trial placement.
     - Serious
     - A head register drives the slice pins, and a beat goes to it
       directly when the queue is empty.
     - ``tests/link``, top bench, flat timing of the rebuilt top
   * - C9
     - The queue indices wrap only at a power of two, and nothing checked
       the credit sum (credits, beats, queued entries and credits in flight
       equal to four). With a depth of 3 the slices read zeros.
     - Moderate
     - An assertion on the depth in ``link_port``, and the credit sum
       checked every cycle in the unit bench
     - ``tests/link``, which fails on an extra credit, a dropped credit and
       a queue of two entries
   * - C10
     - A PROFILE to all four slices while one holds ``up_ready`` low, and a
       core reset with beats and credits in flight, had no top test.
     - Moderate
     - Covered in the unit bench: the stalled link stops alone, the others
       take their beats, and 207 random resets leave every link clean
     - ``tests/link``
   * - C11
     - The fix of the 752 ps path after ``up_ready`` depends on placing
       ``link_port`` beside its slice, which no flow script forces.
     - Moderate
     - Judged on the rebuilt top
     - Top sign-off and flat timing of the rebuilt top

Review of the policy table clear
================================

The clear of the policy table was read before its RTL was written by an
engineer who had no part in it and was given only its specification, the
interface specification's register port and rate update sections and the
plan's policy table and reset sections. The reviewer worked the requests
and resets that meet a clear through it cycle by cycle. The specification
was fixed as below before the RTL, and the 21 cases that held became the
bench's test cases. Each row names the sections that hold its rule.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Finding
     - Severity
     - Action
     - Covered by
   * - E1
     - A core reset in the middle of a clear, or right after the command was
       acknowledged, left ``STATUS.clearing`` at 0, so software that polled
       it took a table with about half its rows uncleared for a clear one.
     - Serious
     - ``STATUS.cleared`` (bit 2) reads 1 only after a clear has written
       its last row, and reset and a new clear command set it to 0
       (interface specification, sections Register map and Policy table
       clear)
     - Top ``+test=clear_core_reset``
   * - E2
     - A ``RATE_NET`` write held by the clear and then abandoned by a
       control reset could either reach the rate engine after the clear or
       be dropped, and a held command could answer the next request.
     - Moderate
     - The held write is dropped when the core domain sees the control
       reset, and the register block is free with the bridge (interface
       specification, section Resets at the register port)
     - Top ``+test=clear_ctl_reset``
   * - E3
     - A rate command taken in the cycle in which the clear command is
       carried out would read its policy word in the clear's first cycle,
       from the clear's row.
     - Minor
     - The rate engine takes no command in that cycle either (interface
       specification, section Where requests meet)
     - Top ``+test=clear_meet`` (a ``RATE_NET`` write during the clear
       waits); the cycle itself cannot be reached through the port
   * - E4
     - Which rows a core reset leaves cleared was open by one row.
     - Minor
     - A reset that asserts in clear cycle k leaves rows 0 to k cleared
       (interface specification, section Resets at the register port), and
       the macro enables are not gated by the reset (plan, section Rate
       updates)
     - Top ``+test=clear_core_reset``, within the synchronizers'
       uncertainty at the pins
   * - E5
     - The wait was bounded at 2,048 cycles although a ``RATE_NET`` write
       also waits for the engine, the ``ctl_clk`` figure was off, and the
       clear's cycles were counted from 0 and from 1.
     - Minor
     - Wording fixed (interface specification, section Policy table clear)
     - None needed
