=====================
Smilax-SHP: the plan
=====================

Smilax-SHP is the subscriber rate shaper of one 1.6 Tb/s pipe of the BNG
ASIC. It is built in ASAP7 at 892.8 MHz as two levels. The hardened partition
``shaper_slice`` shapes the packets of 2,048 sessions for one 400 Gb/s port
group, and the top ``smilax_shp`` holds four placements of it together with
the policy table and the control path. The chip carries four of these tops,
so sixteen slices in all.

This document specifies both levels, with the floorplan and the clocking.
The ports and registers, and what happens when requests meet at them, are
specified in the interface specification. Targets and estimates that are not
derived here come from the requirements. Figures marked "derived" come from
the arithmetic shown here, and none of them has been measured yet.


The design
==========

A session is one subscriber line. The queue manager owns the packet queues
and tells the slice what happens to each session's queue. The slice keeps a
virtual finish time per session, puts sessions on a timing wheel at the time
their next packet may leave, and grants them back to the queue manager in
order of eligibility. Rates come from the control plane. When a DSL or fiber
line resyncs, the control plane writes the new net data rate to the top's
register port, and the top turns it into an inverse rate for the owning
slice.

Sessions are numbered 0 to 8,191 at the top. The owning slice is
``session[12:11]`` and the number local to the slice is ``session[10:0]``.
The slice ports carry local numbers.

Data flows through the top from west to east. The register port enters the
clock-domain bridge on the west edge, then the register block, the policy
lookup, the rate engine and the update dispatch, which feeds the four update
links. The queue manager streams enter and leave at the notch in the
north-east corner and pass two register stages in each direction on their
way to and from the slices.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``ctl_bridge``
     - The register port in the ``ctl_clk`` domain and its crossing into the
       core domain by a four-phase level handshake.
   * - ``csr_block``
     - The register map in the core domain, the event and grant counters and
       the read-back of the last update.
   * - ``policy_table``
     - Four ``fakeram7_2048x39`` macros holding one 39-bit policy word per
       session (ceiling rate, shaping percentage, profile, valid), and the
       sequencer that clears the whole table.
   * - ``rate_engine``
     - The effective rate and its inverse, by an iterative divider. One
       update is in flight at a time.
   * - ``update_dispatch``
     - Sends each update as a two-beat message on the owning slice's update
       link.
   * - ``qm_port`` (x4)
     - A port register stage at the notch and a transport register stage
       beside the slice, in both directions, and the event and grant
       counters of that port.
   * - ``link_send`` (x4)
     - The update link's stage beside the dispatch. It sends a beat only
       while it holds a credit, four after reset.
   * - ``link_port`` (x4)
     - The update link's four-entry queue beside each slice, with a head
       register that drives the slice pins and returns a credit for each
       beat the slice takes, and a register for the slice's status flags.

Inside the slice, an event from the queue manager passes the input queue
(``event_in``), reads its session word (``session_store``), gets its wire
length and scaled length (``length_scaler``), is charged (``finish_time``)
and is then either granted at once or linked onto the wheel (``wheel``).
Grants leave through ``grant_out``, which also holds the credit count and the
error flags. Update messages are assembled by ``update_in``, which also
writes the 16-entry ``profile_table``.


The frame and the throughput
============================

The slice runs a fixed three-cycle frame, counted by a free-running two-bit
counter ``frame`` that restarts at 0 when reset ends. Frame cycles 0 and 1
each take one packet event into the pipeline. Frame cycle 2 takes one beat of
the update link, advances the wheel and runs the scrub.

Two events in three cycles at 892.8 MHz give 892.8 x 2 / 3 = 595.2 Mpps per
slice (derived). That is 400 Gb/s of minimum Ethernet frames, each 84 bytes
or 672 bits on the wire, because 400 Gb/s / 672 bits = 595.2 Mpps. The four
slices give 4 x 595.2 = 2,380.8 Mpps at the top (derived).

The rate holds when consecutive events spread across the eight session banks.
An event that cannot enter the pipeline at once waits in a four-entry queue,
in order, and ``ev_ready`` is 0 while the queue could not take another event.
An event that arrives in frame cycle 2 waits there for the next frame cycle 0,
and one whose bank is busy waits until it is free.


Session and slot words
======================

Each session has one 64-bit word in the session banks. The bank is
``session[2:0]`` and the row ``session[10:3]``.

======== ======== ========================================================
Bits     Field    Meaning
======== ======== ========================================================
[63:31]  T        Time in 1/16 cycle. While the session is idle it is the
                  virtual finish time of its last charged packet. While
                  it is linked or granted it is the eligible time E.
[30:17]  inverse  Inverse rate, 14-bit float (see `Inverse rate`_)
[16:13]  profile  Index into the profile table
[12:2]   next     Next session in the same slot list
[1:0]    state    0 idle, 1 linked, 2 granted (3 unused)
======== ======== ========================================================

Keeping E in T while the session is linked lets the wheel tell a due session
from a parked one when it pops them.

Each wheel slot has one 32-bit word in the slot banks. The bank is
``slot mod (WHEEL_SLOTS / 256)`` and the row ``slot / (WHEEL_SLOTS / 256)``,
so at 1,024 slots the bank is ``slot[1:0]``.

======== ========= ====================================
Bits     Field     Meaning
======== ========= ====================================
[31:22]  reserved  Written 0
[21:11]  tail      Last session in the slot's list
[10:0]   head      First session in the slot's list
======== ========= ====================================

Whether a slot holds any session is kept in the occupancy bitmap, one flop
per slot. The head and tail of an empty slot are not used.


Events
======

The queue manager reports what happened to a session's queue, and the slice
charges a packet when it departs. An event is 28 bits, ``{type[2:0],
length[13:0], session[10:0]}``, with the length in bytes.

====== ============== ================== ===================================================
Type   Name           Session must be    Effect
====== ============== ================== ===================================================
1      ARRIVE         idle               E = max(T, now), state linked, then wheel or
                                         direct grant
2      DEPART_MORE    granted            VFT = E + scaled length, E = max(VFT, now), state
                                         linked, then wheel or direct grant
3      DEPART_EMPTY   granted            T = E + scaled length, state idle
4      CHARGE         idle               T = max(T, now) + scaled length, state stays idle
0,5-7  (invalid)      any                Dropped, flag ``bad_type``
====== ============== ================== ===================================================

ARRIVE means that a packet reached an empty queue. DEPART_MORE means that a
granted packet of ``length`` bytes has left and another is waiting, and
DEPART_EMPTY that it left the queue empty. CHARGE charges an idle session for
a packet without making it eligible.

An event whose session is in the wrong state changes nothing and sets its
flag (``arrive_not_idle``, ``depart_not_granted`` or ``charge_not_idle``), so
a list never holds a session twice. A length of 0 is legal and charges the
profile's overhead alone.


The charge
==========

Wire length
-----------

The profile table has 16 entries, each with VLAN bytes (8 bits), PPPoE bytes
(8 bits) and an ATM flag. All entries are zero after reset. The overhead is
the VLAN bytes plus the PPPoE bytes, and the wire length L is:

* without ATM, L = length + overhead
* with ATM, L = 53 x ceil((length + overhead + 8) / 48), which counts the
  eight-byte AAL5 trailer and the cell tax

For example, a 1,500-byte packet with 8 PPPoE bytes on an ATM line needs
ceil(1,516 / 48) = 32 cells and L = 1,696 bytes.

Inverse rate
------------

The inverse rate is a 14-bit float ``{exp[4:0], man[8:0]}`` in sixteenths of
a cycle per byte, with the value (512 + man) x 2^(exp - 12). The all-zero code
means 0, which charges nothing. The sweep writes it, and a session stays
unshaped until its first rate update.

The top computes the code from the effective rate in kb/s. One byte at r kb/s
takes 8 x 892.8e6 / (1,000 x r) cycles, so the inverse rate in sixteenths is
K / r with K = 16 x 8 x 892.8e6 / 1,000 = 114,278,400 (derived). The rate
engine forms q = floor(K x 4,096 / r), takes p as the position of the leading
one of q, and sets exp = p - 9 and man = (q >> (p - 9)) & 511. Two special
cases cover the ends. A rate of 0 gives the slowest code ``{31, 511}``, and
q < 512 (a rate beyond what the code can hold) gives ``{0, 1}``. Because q is
below 2^39, exp is at most 31. Both truncations round the inverse down, so
a session is shaped at most 1/512 (0.2%) above its effective rate (derived).

For example, 10 Mb/s gives q = floor(468,084,326,400 / 10,000) = 46,808,432,
whose leading one is bit 25. So exp = 16 and man = 714 - 512 = 202, and the
value is 714 x 16 = 11,424 sixteenths (714 cycles) per byte against the exact
714.24.

Scaled length and the finish time
---------------------------------

The scaled length in sixteenths is floor(L x (512 + man) x 2^(exp - 12)), or
0 for the zero code. It is computed as P = L x (512 + man), shifted left by
exp - 12 or right by 12 - exp with truncation. A result of 2^31 or more
saturates, that is, it is held at 2^31. With the 10 Mb/s code above, a
1,500-byte packet with 8 PPPoE bytes (L = 1,508) scales to
1,508 x 714 x 16 = 17,227,392 sixteenths, 1.206 ms.

The charge adds the scaled length to E (or to max(T, now) for CHARGE). The
result is limited to now + 2^31 sixteenths (2^27 cycles). The ``saturated``
flag is set whenever the scaled length saturates or the limit cuts the sum.
A saturated length added to an E behind ``now``, as in a departure after a
late grant, stays short of the limit. The limit then leaves the sum as it is,
but the flag is still set.


Time and its range
==================

The slice counts time in a 29-bit cycle counter ``now``, which is 0 in the
first cycle after the sweep and wraps modulo 2^29. In sixteenths it is
``{now, 4'b0}``, 33 bits, the width of T and E. Two times compare modulo
2^33, and a >= b when (a - b) mod 2^33 < 2^32. The compare is right while the
two times lie less than 2^28 cycles (300.7 ms) apart (derived).

Two rules keep T inside that half window. The charge saturates at
now + 2^27 cycles, and no T runs more than 150.3 ms ahead. The scrub reads one
session in each frame cycle 2, round robin over all 2,048, whenever that bank
is free. If the session is idle and its T lies between 2^27 and 2^28 cycles
in the past, the scrub writes T = now - 2^27 cycles and changes nothing else.
A pass over all sessions takes 2,048 x 3 = 6,144 cycles (6.9 us) when it
does not wait, far inside the margin (derived).

Linked and granted sessions are not scrubbed. Their E stays close to ``now``
while grants flow, so we require the queue manager to report each departure
within 2^27 cycles (150.3 ms) of its grant, and not to hold back all credits
for that long.

For an event, ``now`` is the count 3 cycles after the cycle in which the event
enters the pipeline. An event that finds the queue empty, its bank free and
frame cycle 0 or 1 enters the pipeline in the cycle of its transfer, and one
transferred in frame cycle 2 enters in the next cycle. One that waits in the
queue enters that much later. The E values of one backlogged session are
spaced by exactly the scaled lengths of its packets.

The saturation sets the lowest rate that is shaped exactly. 2^27 cycles at
892.8 MHz are 134,217,728 / 892.8e6 = 150.3 ms (derived). The longest packet,
16,383 bytes, sent as ATM cells with no further overhead, occupies
53 x ceil((16,383 + 8) / 48) = 53 x 342 = 18,126 bytes, or 145,008 bits. Its
charge stays below the limit for rates down to 145,008 / 0.1503 s, about
0.96 Mb/s. A 1,500-byte frame as ATM cells occupies
53 x ceil(1,508 / 48) = 1,696 bytes, or 13,568 bits, so its limit is
13,568 / 0.1503 s, about 90 kb/s (both derived). Below these rates the
charge of such a packet is cut to 150.3 ms and the ``saturated`` flag is set.
The limit counts from ``now``, and charges that pile up ahead of it add up.
Three 16,383-byte CHARGE events in a row at 2 Mb/s reach 3 x 65.5 =
196.6 ms, for example, and are cut at 150.3 ms as well.


The timing wheel
================

Slots and horizon
-----------------

A slot spans 64 cycles. The real-time slot R advances every 64 cycles of
``now``, in the first frame cycle 2 after the boundary. The service pointer S
is the slot being served. Both count modulo ``WHEEL_SLOTS``. With 1,024
slots the horizon is 1,024 x 64 = 65,536 cycles, or 73.4 us (derived), and it
scales with the slot count.

R does not pass S + ``WHEEL_SLOTS`` - 1. If grants stall that long (credits
held back), R waits and the ``overrun`` flag is set. This keeps a link from
landing in the range that S is still serving. Once S moves on, R advances in
every frame cycle 2 until it has caught up with ``now``. start(R) is always
64 cycles times the number of slots R has advanced since ``now`` was 0.

Linking
-------

When a session becomes linked with eligible time E, the link stage decides
where it goes.

1. If E <= now, the session is eligible now. It is granted directly if the
   rule in `Direct grant`_ allows, and otherwise linked at R.
2. Otherwise d = floor((E - start(R)) / 1,024) in sixteenths, where start(R)
   is the time at which R started, and the target slot is R + d.
3. If (target - S) mod ``WHEEL_SLOTS`` < ``WHEEL_SLOTS`` - 1, the session is
   linked at the target. Otherwise it is parked at S - 1, the last slot S will
   reach in this turn of the wheel.

The target is chosen from R, start(R), S and ``now`` of the cycle in which
the session is charged. A link that waits keeps its target and counts as
occupying it, so S does not pass it.

Links append at the tail of the slot's list, so a slot is first in, first
out. Because the horizon counts from S, a link cannot wrap around into the
slots from S to R that are still waiting to be served.

For example, if R = 100 started at cycle 6,400 and a session gets E at cycle
6,700, then d = floor(300 / 64) = 4 and the session is linked at slot 104.
That slot starts at cycle 6,656, and the session can be granted from then on.

A 10 Mb/s session with 1,500-byte packets has its next E about
1.08 M cycles ahead, well beyond the horizon. It is parked, popped once per
turn and parked again, until E falls within the horizon and it is linked at
its proper slot.

Serving
-------

The search finds the first occupied slot from S up to R, R included. The
target of a link in flight counts as occupied (see `Linking`_), because its
bitmap bit has not been set yet. When the search finds a slot, S moves to
it, the slot's list is loaded into flops (the list in service) and its
bitmap bit is cleared.

When nothing from S to R is occupied and the list in service is empty, S
follows R.

Sessions are popped from the head of the list in service. A popped session
whose E is at or beyond the end of the real-time slot (E >= start(R) + 1,024)
was parked, and it is relinked by the rules above without a grant. Any other
popped session is granted and its state becomes granted. The grant's ``late``
bit is set when now - E exceeds 1,024 sixteenths, one slot after
eligibility.

A session is therefore granted no earlier than the start of the slot that
contains its E, which can be up to 64 cycles before E. Sessions are granted
slot by slot in the order S to R, and first in, first out within a slot.

The list in service needs care because it is written while it is read.
Appends to the slot in service go to the flops. A pop of the last session and
an append in the same cycle leave head and tail at the appended session. The
next pointer of the last tail is forwarded to the pop while its write is
still queued. A load of a slot waits for, or takes over, appends to that slot
still in flight.

Direct grant
------------

An event whose new E is at or before ``now`` at the charge stage is granted
straight from the grant register when nothing else is eligible. That means
the list in service is empty, no bitmap bit is set from S to R, no earlier
event headed for the wheel is still in flight, and a credit is available.
Otherwise it is linked at R and granted in turn. An event is either granted
directly or linked, never both.


Pipeline hazards
================

The pipeline reads session words at the bank and writes them back several
cycles later. The slice resolves these cases in hardware.

* Back-to-back events of one session. The charge VFT = E + scaled length is a
  one-cycle loop. The scaled length is registered before the add, and each
  event's session is compared with the events still ahead of the add. A match
  takes both T and eligibility from the add and not from the bank.
* Several writers of one session word. The event, the tail append, the pop,
  the rate update and the scrub each write the word. Writes go through one
  ordered write-back queue per bank, and each merges the fields of the writes
  ahead of it. None of them undoes another. A read finds the queue entry of
  its row in the cycle of the read, so the word it returns is merged with
  that entry from flops.
* Equal-rate sessions. Sessions at one rate link into the same future slot.
  A small cache of recently linked slot words forwards head and tail and
  merges writes. A link then costs at most one slot-bank write and cannot
  append behind a stale tail.
* Pop rate. The next pointer read from a bank addresses the next bank read in
  the same cycle, pops run in all three frame cycles and the next list's head
  and tail are prefetched. The wheel then keeps up with two grants every three
  cycles from one slot. Each bank decides its port as if no pop came, and a
  pop read overrides that decision last, so the pointer chase stays short.
  The due test of a pop is formed from the returned word a cycle ahead. Its
  late bit is decided in the decide cycle from the held word, because its
  33-bit age compare does not fit behind the bank read.

For each packet the session banks see the event's read and write, the old
tail's read and write and the pop's read and write. With the update merge and
the scrub read, a frame needs up to 15 of the 24 bank cycles of the eight
banks. The search, the slot address and the
slot bank read form the longest path of the wheel. They get pipeline stages
of their own and sit beside the slot banks.


Grants, latency and credits
===========================

Grant latency
-------------

Without contention, a grant leaves the top at most 8 cycles after its
departure event enters it. The count starts at the edge at which the top's
port register takes a DEPART_MORE event for a session that is eligible at
once, with nothing else eligible, and ends at the edge that launches
``qmN_gr_valid``.

==== ==========================================================================
Edge Where
==== ==========================================================================
0    Top port register at the notch takes the event
1    Top transport register beside the slice drives the ``ev_`` pins
2    Session bank read, address taken from the pins through the bank select
3    Wire length and inverse rate registered
4    Scaled length registered, and now - E
5    Charge, eligibility and grant choice, grant register drives ``gr_`` pins
6    Top transport register
7    Top port register drives ``qmN_gr_valid``
8    Limit, one cycle left for an event that meets frame cycle 2
==== ==========================================================================

The worst case equals the limit, so the bank read is issued straight from the
pins and no stage can be added on this path. A session queued behind older
eligible sessions is contention and is not bound by the figure. The top
testbench reports the largest uncontended latency seen as
``FIGURE grant_latency_cycles``.

Credits
-------

Grants flow on credit and have no ready. Each slice starts with 16 credits
after reset, and at 0 credits the grants wait on the wheel. The port rules for
credits are in the interface specification.

The credit round trip from the slice's grant register through the top to the
queue manager and back is at least 8 cycles. At two grants every three cycles
that loop holds 8 x 2 / 3 = 5.3 grants, so full rate needs at least 6 credits
plus 2/3 of a credit for each cycle the queue manager itself takes. With 16
credits the queue manager may take up to 16 cycles, since (8 + 16) x 2 / 3 =
16 (derived).


Rate updates
============

A rate update starts with a write of the net data rate for one session. The
top reads the session's policy word. If it is not valid, the update is
dropped and STATUS.no_policy is set. Otherwise the rate engine computes

   effective rate = min(floor(net rate x percentage / 100), ceiling rate)

in kb/s and its inverse code (see `Inverse rate`_), and the dispatch sends a
RATE message to slice ``session[12:11]``.

The policy word holds the ceiling rate, the shaping percentage (0 to 255),
the profile and a valid bit, laid out as given in the interface
specification. No reset clears the table, and its contents after power-up
are undefined. The control plane clears it with a POLICY_CMD write of 3,
which writes the zero word (valid = 0) into all 8,192 entries, and then
writes each entry it uses. A rate update for a session that it has not
written then finds valid = 0 and sends nothing, where an undefined word
could have sent a RATE message built from noise.

The clear writes one row of all four macros per cycle, so it takes 2,048
cycles (2.29 us). The policy table holds an 11-bit row counter, a running
flag and a done flag, which STATUS shows as clearing and cleared. While the
running flag is set, all four macro enables and the write enable are on,
the address is the row counter and the write data is zero, and neither the
rate engine nor the register port is served. The register block refuses
policy commands and holds rate commands back meanwhile, as the interface
specification gives (section Policy table clear). The macro enables come
from the running flag's register alone and are not gated by the reset, so
the row at the macro pins when a reset asserts is written whole. The macro
wrapper writes all 39 bits of a word, so no write mask is involved.

An update-link message is two beats, a header and then a payload, each
one valid/ready transfer. The header is ``{kind[3:0], session[10:0],
profile[3:0], 13'b0}`` from bit 31 down.

==== ======== ===================================================================
Kind Name     Payload and effect
==== ======== ===================================================================
1    RATE     [13:0] inverse rate. The session's inverse rate and profile (from
              the header) are rewritten together.
2    PROFILE  [16:0] ``{atm, pppoe[7:0], vlan[7:0]}``, written to the profile
              table at the header's profile index
3    CLEAR    [7:0] mask of ``st_flags`` bits to clear
else (none)   Both beats are consumed and ``bad_update`` is set
==== ======== ===================================================================

The slice merges a RATE update into the session word through the write-back
queue. While the merge waits for room in its bank's queue, ``up_ready``
stays 0, so a PROFILE or CLEAR message behind it waits too, and the slice
keeps event and pop reads off that bank so that the wait is bounded. The
bounds are given in the interface specification (section Update link). An
event uses the rate and profile of the one word version it read or
had forwarded, and a packet is not charged at a mix of two rates. A linked
session keeps its slot, and only later charges see the new rate. The update
does not reorder the wheel.


Registers
=========

The register port is a request and acknowledge port on ``ctl_clk`` with a
16-bit byte address and 32-bit data. The registers live in the core domain.
The full map with fields and reset values is in the interface specification.

============== ========================= ======================================
Address        Register                  Use
============== ========================= ======================================
0x0000         ID                        0x5348_5002
0x0004         STATUS                    no_policy, clearing, cleared
0x0010-0x001C  POLICY_INDEX, _LO, _HI,   Window on the policy table and its
               _CMD                      clear
0x0020-0x0024  RATE_SESSION, RATE_NET    Rate update command
0x0030         PROFILE_WRITE             Profile entry, sent to all slices
0x0034         FLAG_CLEAR                Clears one slice's flags
0x0040-0x0048  LAST_SESSION, _RATE,      The last update sent
               _INVERSE
0x0100+0x10i   EVENTS_i, GRANTS_i,       Counters and flags of slice i
               FLAGS_i
============== ========================= ======================================


Resets
======

``core_rst_n`` (both levels) and ``ctl_rst_n`` (top) are asynchronous and
active low. Each domain has one two-flop reset synchronizer (``reset_sync``)
that asserts at once and releases on the second clock edge. The raw reset
reaches only the asynchronous clear of its two flops. All other logic takes a
synchronous, active-high reset from the synchronizer output, because ASAP7's
scan flops have no asynchronous reset. Outputs that must be quiet for the
whole reset (``reg_ack`` and ``reg_err``) are gated with the synchronizer
output, which follows the pin without a clock edge. Both clocks must run
during reset.

Because the internal reset asserts at any point of a cycle, it can reach two
flops at different edges. A decision that writes state no reset clears (the
bridge's acknowledge and response, the policy macros and the clear) is
therefore taken from flops alone and never from the reset. The bridge's
commit and the policy table's write of one register access fall at the same
edge, and the reset ends an access by clearing the bridge's busy and armed
flops.

================ ============================== ===========
Reset            Minimum length                 Time
================ ============================== ===========
``core_rst_n``   16 ``core_clk`` cycles         17.9 ns
``ctl_rst_n``    8 ``ctl_clk`` cycles           32 ns
================ ============================== ===========

The lengths follow from what each reset must clear.

* The synchronizer asserts the internal reset with the pin, and the next
  edge with it asserted clears the control flops. The pipeline valid bits are
  all reset, and the pipelines are empty after that one edge.
* The other domain must see the reset state through its own two-flop
  synchronizer, so that the bridge refuses a pending request. For a core
  reset this is the long part, because the bridge's ``ctl_clk`` side samples
  at 250 MHz. 16 core cycles are 17.9 ns, more than four ``ctl_clk``
  periods, and the reset state is sampled at four edges or more. Even if the
  first sample resolves late, the synchronizer output shows the reset for at
  least two cycles.
* For a control reset the core side samples at 892.8 MHz and sees the state
  within three core cycles. 8 ``ctl_clk`` cycles cover the two
  synchronizer edges and the clearing edge with margin, and they are about 28
  core cycles.

In the first cycle after the core reset (cycle m) ``frame`` is 0, and cycles
m + 1 to m + 256 sweep the slice's memories. Each cycle writes one row in all
eight session banks and in all slot banks with the zero word (T = 0, inverse
rate 0, profile 0, next 0, state idle, and an empty slot). The bitmap, the
list in service, the counters and the flags are reset by the reset itself.
``now`` is 0 in cycle m + 257, ``ev_ready`` rises in m + 258 and
``up_ready`` is first 1 in the next frame cycle 2, m + 260. Events and beats
offered meanwhile are held by valid and ready, so nothing is lost.

A core reset alone clears the slices, the register block, the rate engine and
the dispatch, and an update in progress is lost. The policy table keeps its
contents, and a clear of it stops at the reset with only part of the table
written (interface specification, section Resets at the register port).
The control side keeps running, and a register request that meets the core
reset before the core domain has carried it out is refused with
``reg_err``. After it the control plane starts any clear that the reset
stopped again and resends the rates of its sessions, and the queue manager
starts again with 16 credits per slice and all sessions idle.

A control reset alone clears the bridge's ``ctl_clk`` side. A request in
progress is abandoned without ``reg_ack``, and a write that had already
reached the core domain took effect at most once. Traffic, registers, the
policy table and a clear in progress are untouched.


Clocks and crossings
====================

========== =========== ============ ==========================================
Clock      ``func``    ``shift``    Drives
========== =========== ============ ==========================================
core_clk   892.8 MHz   100 MHz      The slices and the top's core logic
ctl_clk    250 MHz     100 MHz      The register port side of ``ctl_bridge``
========== =========== ============ ==========================================

The two clocks are asynchronous, and function is specified at the ``func``
frequencies, with the two clocks in any phase. All crossings are in
``ctl_bridge`` and the reset synchronizers. The bridge crosses by a
four-phase level handshake, with request and acknowledge both idle at 0 and
each passing a two-flop synchronizer (``bit_sync``). Address, write data and
read data cross as held data, qualified by the handshake. Each side's reset
state is synchronized into the other side.

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.
The clock uncertainty is 34 ps for setup and 8 ps for hold. The queue manager
streams have 450 ps of input and output delay and the register port 2.0 ns.

One ``core_clk`` tree at the top drives the four slice clock pins and the
top's registers, balanced against the insertion delay in the slice's timing
view. Each slice builds a tree of its own, with the SRAM clock pins on the
same tree as the registers. ``ctl_clk`` has a small tree in the west strip.

One register of the slice is clocked late on purpose. The length scaler's
operand register (``scaler.operand_length``, 15 flops) takes a session bank's
SRAM read through the profile lookup and the overhead add, which left it
33.5 ps short at sign-off, while its own paths into the multiply kept 68 ps.
After the tree is built, its clock pins move behind two ``BUFx4`` on each of
their leaves, which makes them about 48 ps later at SS than the other flops of
those leaves. The multiply then keeps about 20 ps, and the paths into the
register gain the same. The tree builder does not honour a latency set on
pins, so the buffers are placed by the clock tree hook of the flow.


Scan
====

Each slice has eight scan chains and the top four. A chain holds flops of one
clock only. At the top, the ``ctl_clk`` flops form chain 0 and the
``core_clk`` flops the other three. Chains are stitched by location after
placement, so in RTL the ``scan_out`` bits of the slice and of the top's own
chains are 0.
No chain ends on the first stage of a synchronizer.

The top's 36-bit ``scan_in`` and ``scan_out`` carry bits [3:0] for the top
chains and bit 4 + 8i + j for chain j of slice i (chain 5 of slice 2 is bit
25). In mode ``shift`` both clock ports take the tester's 100 MHz clock in
phase, with ``scan_mode`` held at 1 and ``scan_en`` free, so that shift and
capture are both timed. A crossing between the clocks then gets the
single-cycle setup check of the test clock. The test captures no data across
the clocks, so hold between them is not checked in this mode either.


Macros and sizes
================

================== ============= ========== ===================== ======================
Macro              Size (um)     Area (um2) Use                   Count
================== ============= ========== ===================== ======================
fakeram_256x64     16.72 x 42.0  702.2      Session banks         8 per slice
fakeram7_256x32    8.36 x 42.0   351.1      Slot banks            WHEEL_SLOTS/256 per
                                                                  slice
fakeram7_2048x39   20.33 x 166.6 3,387.0    Policy table          4 at the top
================== ============= ========== ===================== ======================

Macros, synchronizers and clock gates are instantiated only inside the
wrappers ``sram_256x64``, ``sram_256x32``, ``sram_2048x39``, ``reset_sync``,
``bit_sync`` and ``clock_gate``. The policy macro is ``session[12:11]`` and
its row ``session[10:0]``. The
read data of a macro appears in the cycle after the edge that takes the
address. The kit's own behavioral model ORs a write into the old word, so
simulation uses a correct model of the same ports. The macros come with a typical-corner timing model
only, and the timing and power figures that rest on them are estimates.

The slice synthesizes to about 66,000 cells and the subsystem to about
275,000 (four slices and the top's own 9,920 cells), with 52 macros. More
than half of the slice is the eight session banks. Each bank holds the
ordered write-back queue of the section Pipeline hazards, with its field
merge and forwarding, and that queue is about 3,500 to 4,000 of the bank's
cells. The hazard rules need all of it, so no function is taken out to save
area. The specification's cells setting stays at 48,000, twice the first
estimate of 24,000 cells, and its sign-off bar of 1.5 times the setting,
72,000 cells, holds the slice.

The table gives the slice's cells by unit for the frozen RTL, from the
flow's synthesis of the first routed slice (netlist ``1_2_yosys.v``, 66,171
cells in its ``synth_stat.txt``, macros included). That netlist is flat.
Flops and macros keep their instance names and are counted by name prefix.
The combinational cells have generated names, so scripts/unit_cells.py counts each one with the
flop, macro or output port nearest downstream of it in logic levels. Of the
58,982 combinational cells, 1,406 are as near to one unit as to another and
were given to one of them, so a unit's count is good to about 2%.

=========================== ============== ======== ======= =======
Instance                    Module         Cells    Flops   Macros
=========================== ============== ======== ======= =======
``store.bank[0..7]``        session_bank   38,694   3,824   8
``store``, outside banks    session_store  307      40      0
``timing_wheel``            wheel          16,552   2,162   4
``pipeline``                finish_time    3,605    328     0
``scaler``                  length_scaler  3,255    87      0
``profiles``                profile_table  1,718    432     0
``grants``                  grant_out      842      26      0
``events``                  event_in       523      118     0
``updates``                 update_in      281      82      0
Slice registers             shaper_slice   363      82      0
Output port buffers         shaper_slice   31       0       0
Total                                      66,171   7,181   12
=========================== ============== ======== ======= =======

A bank is 4,604 to 5,368 cells. The slice registers are the time counters
``now`` and ``now_next``, the scrub and sweep state and the core reset
synchronizer.

``WHEEL_SLOTS`` sets the slice's wheel size in multiples of 256, from 768 to
1,536. Throughput does not change with it, but the horizon and the slot banks
do.

============ ============= ============== ============ ================
WHEEL_SLOTS  Horizon       Horizon time   Slot banks   Macros in all
             (cycles)                     per slice
============ ============= ============== ============ ================
768          49,152        55.1 us        3            48
1,024        65,536        73.4 us        4            52
1,280        81,920        91.8 us        5            56
1,536        98,304        110.1 us       6            60
============ ============= ============== ============ ================

Macros in all count four slices of 8 session banks and their slot banks, and
the 4 policy macros (derived). At 1,024 slots that is 4 x 12 + 4 = 52.

The slice is built at 1,024 slots, which gives exactly the 52 macros of the
specification. At 768 slots the flow's synthesis gives 64,211 cells against
66,171, only 3.0% fewer, and the slot bank becomes the slot modulo 3, which
puts a divider on the search-to-slot-bank path, the wheel's longest path
(run record "Slice size against WHEEL_SLOTS").


Floorplan
=========

Slice
-----

The slice outline is fixed at 194.400 x 155.520 um, a 1.25:1 landscape
rectangle of 576 rows by 3,600 sites and 30,233 um2 of die. The core is the
die less 1.08 um on every side, 192.24 x 153.36 um or 29,481.9 um2. The flow
takes the outline as a setting and reports the netlist's starting
utilization, macros counted in, against the 53% target. For the frozen RTL
that is 8,582.2 um2 of cells and 8 x 702.2 + 4 x 351.1 = 7,022.4 um2 of
macros, or 52.9% of the core (run record "Slice, first routed run"). An RTL
change moves the utilization and not the outline, so the slice abstract and
the top stay as they are. After placement the floorplan check holds the
utilization between 52% and 58%. The specification's limits carry the
outline as a goal of at most 30,240 um2 of die area.

The macros have their pins on one long edge (M4). They stand in facing pairs,
one of each pair mirrored, with an 8 um pin channel between them. The
session banks form an L from the south-west corner, one pair beside the
corner pair on the south edge and two above it on the west edge, and the
three pairs on the west edge stand 8 um apart. Their shared pin channel is closed
to the west by the die edge, so the read data of the middle pair must leave
it through those gaps. With 3 um gaps the global route took half of that
pair's read nets round the whole stack, up to 2.7 times their length. The
slot banks and the bitmap sit in the north-east, where grants leave, which
keeps the search, the slot address and the slot read short.

Pins are on the north and east edges on M4 and M5, and the supply pins on M6.
The slice routes M1 to M6. All four instances are placed R0 from one
abstract.

Top
---

The top is a rectangle twice as wide as tall, 725.220 x 362.610 um, with its
north-east corner, 40% of the width by half the height, notched out for the
queue manager's descriptor memory. The notch spans x > 435.1 um and
y > 181.3 um. Like the slice's, the outline is fixed. The flow derives the
size that the slices need and stops when it does not fit inside the outline.
The specification's limits carry the outline as a goal of at most
263,000 um2 of die area, counted as the whole rectangle (262,972 um2).

The derivation goes as follows. The west strip holds two facing pairs of
policy macros, each 20.33 um wide, with an 8 um pin channel in each pair,
4 um between the pairs and a 12 um channel to slice 0, which is
2 x (2 x 20.33 + 8) + 4 + 12 = 113.3 um. With three slices, two 12 um
channels and a 2.16 um margin on each side the width is
2 x 2.16 + 113.3 + 3 x 194.4 + 2 x 12 = 724.8 um. The height is the largest
of three needs: half the width (362.4 um), a 20 um corridor for the
``qm_port`` registers between the south row and the notch
(2 x (2.16 + 155.52 + 20) = 355.4 um) and two slices with a channel
(327.4 um). The 2:1 shape sets it, and the fixed outline rounds it up to
1,343 rows. The strip then takes the width left over, 113.7 um, and the
corridor is 23.6 um high, from y = 157.7 to 181.3 um (all derived).

==================================== =====================================================
Region                               Contents
==================================== =====================================================
West strip, x < 116 um               Register port pins, ``ctl_bridge``, the four policy
                                     macros upright, ``csr_block``, ``rate_engine``
South row                            Slices 0, 1 and 2 from west to east, 12 um apart.
                                     Slice 2 and the east part of slice 1 lie under
                                     the notch.
North-west                           Slice 3 above slice 0, 12 um apart
East of slice 3, west of the notch   ``qm_port`` registers of slices 0 and 3, by the
                                     notch's west edge
Corridor under the notch             ``qm_port`` registers of slices 1 and 2, by the
                                     notch's south edge
Over each slice's ``up_*`` pins      That slice's ``link_port``, in the rows next to the
                                     pins (about 36 x 8 um)
South margin under slice 2's east    Port and hold buffers of slice 2's chain ends, on
end                                  one row
==================================== =====================================================

The queue manager streams cross the notch's two inner edges, the register
port enters on the west edge and scan comes in on the south. The chain ends
of slices 0 and 3 share the mouth of the channel east of slice 0, and those of
slice 1 use the mouth east of it. Slice 2 has no channel there, so its chain
ends sit on the south edge within 12 um of its east end. The core reaches
down to one row above the die's south edge, and that row is kept only in the
24 um under slice 2's east end, where the port and hold buffers of its chain
ends stand a few microns from the slice pins. ``scan_en`` and ``scan_mode``
run up the channel west of slice 0 and along the corridors to each channel,
never along a slice's south edge, where the margin has no other rows. Channels between
slices are at most 12 um wide. Top signals use M2 to M7 and cross a slice only
on M7, which runs north-south. East-west wires use the channel between slices
0 and 3 and the corridor under the notch.

Power
-----

The top's grid is an M8 and M9 mesh that drops through M7 onto the slices'
M6 supply pins, with rails and local straps in the top's cell regions. M9
straps stand 21.6 um apart, M8 and M7 straps 5.4 um. Over each slice the M7
straps are laid from the slice's own origin, so that they meet the M6 pins
at the same places in all four instances, with a VDD strap over the slice's
centre line. The first top, with M7 at 10.8 um and M8 at 21.6 um, dropped
4.46% at the slices, since each slice draws about 95 mW through its pins
(runs/top_route_second.rst).
The static IR drop limit of 3% per rail is split between the levels, because
their drops add. The slice is allowed 1.0% and the top 2.0%. The analysis
uses 4.0 mW per ``fakeram_256x64``, 2.5 mW per ``fakeram7_256x32`` and 6.0 mW
per ``fakeram7_2048x39``, which is 42 mW of macros per slice and 24 mW at the
top (derived).

At each level, SLVT cells are at most 28% of the cells.

Budgets
-------

The notch puts the queue manager next to slices 1 and 2 and across the die
from slices 0 and 3, and the same slice pins see different wires in each
placement. To let one constraint set serve all four, each slice pin is
driven or taken by a top flop placed beside it (the transport stage of
``qm_port`` and the stage of ``link_port``). The outside of each slice port
is then a short wire in all four contexts.

The budget of each slice port is taken from the first top placement, and both
levels close against it. A flat run with both netlists, each level's
extracted parasitics and each instance's context gives the slack of each port
per instance. The budget is revised once from that run, recorded per port and
instance with the figures before and after, and then used unchanged for the
final flat timing of all instances.

The revision takes every port bit on its own and covers the worst of the four
instances (``scripts/rebudget.py``). For setup, the flat run gives the time
the top spends outside the pin (before an input, after an output up to the
top flop's setup) and the path's slack. The new delay is the worst outside
time plus half the worst slack, so the top and the slice keep equal shares of
what is left, and the top keeps at least 25 ps. The ECO round of the top
moved single port figures by up to 153 ps, but 95% of them by less than
17.5 ps (runs/signoff_second.rst, flat runs before and after the round), and
25 ps covers that spread with some room. A port with less than 50 ps of flat
slack then asks the slice for the difference.

For hold, an input's new minimum delay is its earliest arrival in flat timing
less 15 ps, and never above 0. The 15 ps covers the spread of early arrivals
between the two top layouts (95% within 7.9 ps) and the 4 to 6 ps by which
hold inside the slice reads worse in flat timing than alone. An output's new
minimum delay asks the slice to hold the output until the top's capture has
its hold time, again with 15 ps added, and never less than the first
budget's 30 ps. Scan ports keep the common budget, since their paths run at
the test clock and have microseconds to spare. A pin that reaches no cell
inside the slice keeps it too. The generated budget file
``flow/sdc/shaper_slice_budget.tcl`` holds one line per port bit and the
slice SDC sources it, and ``runs/budget_record.csv`` holds each bit's flat
slack per instance and its budget before and after.

The rebudget was made once, from the flat timing of the third routed slice
and top (runs/signoff_third.rst). The table gives, for each port group, the
worst flat slack in each placement and the budget before and after, in ps.

========== ====== ==== ========================= ========================= ============ ============
Group      Dir    Bits Setup SS, slices 0 to 3   Hold FF, slices 0 to 3    Max before,  Min before,
                                                                           after        after
========== ====== ==== ========================= ========================= ============ ============
ev_data    input  28   +128, +138, +68, +103     +34, +43, +14, +38        280, 250-415 0, -30 to 0
ev_valid   input  1    +165, +210, +208, +146    +60, +55, +28, +71        280, 265     0, -25
gr_credit  input  1    +575, +601, +550, +623    +127, +111, +124, +49     280, 575     0, 0
up_data    input  32   +577, +608, +585, +560    +39, +41, +54, +87        280, 280-645 0, -15 to 0
up_valid   input  1    +328, +292, +275, +284    +148, +170, +197, +176    280, 460     0, 0
ev_ready   output 1    +481, +519, +489, +488    +39, +41, +110, +55       280, 660     -30, -30
gr_data    output 12   +756, +728, +564, +790    +12, +28, +78, +28        280, 465-550 -30, -55 to -30
gr_valid   output 1    +765, +627, +417, +796    +63, +124, +267, +70      280, 645     -30, -30
st_flags   output 8    +673, +686, +489, +654    +29, +56, +167, +44       280, 555-600 -30, -30
up_ready   output 1    +273, +264, +164, +196    +123, +123, +216, +224    280, 720     -30, -30
========== ====== ==== ========================= ========================= ============ ============

Every port met its first budget in flat timing, so the rebudget moves slack
between the levels rather than rescuing a port. The largest changes give
the top more room after ``up_ready`` (720 ps, where the new update link
stage spends up to 634 ps) and before ``up_data`` and ``gr_credit``, and
set each ``ev_data`` bit between 250 and 415 ps, so that the slice and the
top keep equal shares of that bit's slack. The slice must now also hold
``ev_data`` arriving up to 30 ps ahead of its mean clock at FF. Two bits of ``up_data`` reach no
cell inside the slice and keep the common budget.


Verification
============

The sign-off testbenches are self-checking against the Python reference
model. Each run checks grant order, one grant per linked event and the grant
spacing of each session. The slice testbench reports ``FIGURE mpps`` from
its sustained workload, and the top testbench reports ``FIGURE mpps`` and
``FIGURE grant_latency_cycles``.

The sign-off command takes at most twelve runs per bench, so a run can
chain several tests as a comma list in ``+test``, and the bench resets the
design before each test after the first. The slice bench chains
``hazards,update_pace,deep_queue,parking,eligible_first``,
``errors,late_edge,pop_update,pop_reset,rate_meet,saturated_length,credit_before_grant,rate_bank_load``
and ``resets,sweep_credit,park_prefetch``, and the top bench chains
``reset_mid,bank_queue,rate_busy_bank`` with ``+seed=1``,
``reset_mid,sweep_update,charge_idle`` with ``+seed=2``,
``reset_min,credit_overflow`` with ``+seed=4``,
``sweep_ctl,bank_rates`` with ``+seed=6`` and one clear test with each
of ``regs``, ``rate``, ``profile``, ``flags`` and ``latency``.
The table names each test on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Run that covers it
   * - 595.2 Mpps per slice, 16 credits at full rate
     - Slice ``+test=workload``
   * - Equal-rate sessions in one slot at minimum frames
     - Slice ``+test=equal_rate``
   * - 2,380.8 Mpps at the top
     - Top ``+test=workload``
   * - Wire length, ATM cell tax, inverse rate, scaled length, grant spacing
       down to the lowest exact rates
     - Slice ``+test=rates``
   * - Saturation, scrub and the compare near each edge of the window
     - Unit run ``tests/time_window``
   * - Same-session events, update against event, list-in-service orderings,
       links in flight, direct grant against link, write-back merges
     - Slice ``+test=hazards``
   * - Horizon, parking, relink, overrun and credits held back
     - Slice ``+test=horizon``
   * - Error flags, invalid types and kinds, credit errors, CLEAR
     - Slice ``+test=errors``
   * - A saturated scaled length sets ``saturated``, for a CHARGE from now
       and for a DEPART_EMPTY whose E is behind now
     - Slice ``+test=saturated_length``
   * - With 16 credits held, a credit returned in the cycle before
       ``gr_valid`` sets ``credit_error`` and leaves 15 credits, and one
       returned with ``gr_valid`` leaves 16
     - Slice ``+test=credit_before_grant``
   * - A credit at the last reset edge is ignored. One in the first cycle
       after reset, in the sweep or in its last two cycles sets
       ``credit_error``, shown only after the sweep, and 16 credits remain.
     - Slice ``+test=sweep_credit``
   * - Four RATE messages for sessions of one session bank kept busy by 60
       backlogged sessions, each payload taken within 21 cycles of the one
       before
     - Slice ``+test=rate_bank_load``
   * - RATE_SESSION and RATE_NET writes for sessions of one loaded bank of
       slice 0, each RATE_NET acknowledged within 40 ``ctl_clk`` cycles
     - Top ``+test=rate_busy_bank``
   * - One-bank traffic in bank 0, 5, 6 and 1 of slices 0 to 3, with a rate
       update into the loaded bank of slice 0 and 24 rewrites of four
       sessions of the loaded bank of slice 2. Every linked session is
       granted, the last update reads back and no flag is set.
     - Top ``+test=bank_rates``
   * - Under one-bank load, sessions eligible at once granted before every
       session whose E lies in a later slot, in 20 trials
     - Slice ``+test=eligible_first``
   * - Core reset at its minimum length from a random state and in
       mid-traffic, the sweep, an event in the first cycle after it
     - Slice ``+test=resets``
   * - Grant latency in every frame phase
     - Top ``+test=latency``
   * - Register map, policy window, rate engine, profiles, flags, counters
     - Top ``+test=regs``, ``+test=rate``, ``+test=profile`` and
       ``+test=flags``
   * - A credit returned at ``qmN_gr_credit`` while slice N holds 16
       credits and no grant is in flight sets ``credit_error`` in FLAGS_N
       and in no other slice, for each slice in turn, and the slice still
       stops at 16 grants outstanding
     - Top ``+test=credit_overflow``
   * - The policy table clear: its length and STATUS bits, every register
       request during it and in the cycles around its end, and each reset
       alone in the middle of it
     - Top ``+test=clear_basic``, ``+test=clear_meet``,
       ``+test=clear_after``, ``+test=clear_core_reset`` and
       ``+test=clear_ctl_reset``
   * - The core reset reaching the policy table one edge before or after the
       bridge and the register block at the commit of a POLICY_CMD write of
       1 or 3. The write stands and is acknowledged, or it is refused with
       ``reg_err`` and leaves the table as it was.
     - Unit run ``tests/policy_reset_skew`` (it forces a reset inside the
       design, which the sign-off bench may not do)
   * - Each reset alone and both together at their minimum lengths, in each
       cycle of a register transfer, and a request in the first cycle after
       each reset
     - Top ``+test=reset_mid``, ``+test=reset_min``, ``+test=sweep_core``
       and ``+test=sweep_ctl``
   * - ``WHEEL_SLOTS`` at 768 and 1,536
     - Unit run ``tests/wheel_sizes``
   * - Update beats taken one per frame when offered back to back, with RATE
       payloads meeting the next pointer write of their session in a future
       slot
     - Slice ``+test=update_pace``
   * - Every rate rewritten eight times into a bank whose write-back queue
       is kept nearly full by 16 backlogged sessions, so that a rate damaged
       by a merge shows in the grant times that follow
     - Slice ``+test=deep_queue``
   * - Direct grants within 5 edges while a session is parked at S - 1, and
       a link a whole wheel and 4 slots ahead not granted a turn early
     - Slice ``+test=parking``
   * - Links parked at S - 1 while the slot word of S + 15 is prefetched,
       with S stopped by held credits; every session of S + 15 and later
       granted, and no parked one
     - Slice ``+test=park_prefetch``
   * - The late bit of a pop at ages 1,023 to 1,026 sixteenths, on both
       sides of the 1,024 boundary
     - Slice ``+test=late_edge``
   * - A RATE update merged in its session's pop, swept from 3 cycles before
       the return cycle to 3 after, with the session behind it kept in order
       and the next charge at the new rate
     - Slice ``+test=pop_update``
   * - A core reset 0 to 3 cycles after the first credit with 40 sessions
       due, so that the pop meets it in issue, return, decide and the grant
       register. Nothing is granted after it until new events come, and all
       16 credits are back.
     - Slice ``+test=pop_reset``
   * - A core reset in each cycle of a RATE_NET write, with LAST_SESSION at
       0 after it, and a rate update acknowledged during the sweep that
       waits at the slice pins for the first ``up_ready``
     - Top ``+test=sweep_update``
   * - A CHARGE after a long idle time sets T from max(T, now), with T from
       a departure or from the sweep and the ARRIVE right behind the CHARGE
       or 50 cycles later
     - Top ``+test=charge_idle``
   * - The update link's credit sum in every cycle, one slice stalled while
       the others take their beats, one beat per frame back to back, and
       random resets with beats and credits in flight
     - Unit run ``tests/link``

Two short simulations complete the checks. A scan shift simulation passes a
pattern through each chain of both levels, and a four-state simulation
checks that no control output is unknown after reset.


RTL freeze
==========

The RTL of both levels is frozen at commit d32d5a5, the RTL that the first
routed slice and the first full sign-off runs were built from. Coverage then
stood at 99.7% of lines and 99.5% of branches at the slice and 97.9% and
97.6% at the top, over the sign-off runs of each bench. From here on an RTL
change names its reason in its commit message: a report, a review finding
or a failing test.
