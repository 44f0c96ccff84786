===================================
Smilax-SHP: interface specification
===================================

Smilax-SHP has two levels. The slice ``shaper_slice`` talks to the queue
manager through an event stream and a grant stream, and to the top through
an update link and its status flags. The top ``smilax_shp`` passes the four
slices' streams to the queue manager and adds the control plane's register
port. This document gives the ports and registers of both levels and the
outcome wherever two requests can meet. The behavior behind the ports (the
charge, the wheel and the rate engine) is specified in the plan.

All bit fields are written most significant first. Each signal other than
the clocks and resets is sampled at the rising edge of its clock.


Stream rules
============

Event and update transfers use valid and ready. A transfer takes place at a
rising edge of ``core_clk`` at which valid and ready are both 1. The source
must not make valid depend on ready, and once it raises valid it must hold
valid and the data unchanged until the transfer. Ready can be 1 with no
valid present, and it can fall without a transfer.

Grants have no ready. Each grant is one cycle with ``gr_valid`` at 1 and is
issued only against a credit. A slice holds 16 credits after reset. A grant
uses one, and each cycle with ``gr_credit`` at 1 returns one. A return and a
grant in the same cycle leave the count unchanged. A return that would take
the count above 16 is ignored and sets ``credit_error``. The queue manager
must return each credit once it can take another grant.

For example, a slice holds all 16 credits and grants in cycle g. A credit
returned in cycle g leaves 16. One returned in cycle g - 1 is ignored and sets
``credit_error``, and 15 credits remain after the grant.

The queue manager must also report each departure (DEPART_MORE or
DEPART_EMPTY) within 2^27 cycles (150.3 ms) of its grant, and must not hold
back all credits for that long. These limits keep the slice's times inside
the range over which its compare is right (the plan, section Time and its
range), and beyond them the outcome is not specified.


Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 58

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 892.8 MHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset, active low
   * - ``ev_valid``
     - in
     - 1
     - core_clk
     - An event is offered
   * - ``ev_ready``
     - out
     - 1
     - core_clk
     - The slice can take an event. Driven by a flop.
   * - ``ev_data``
     - in
     - 28
     - core_clk
     - ``{type[2:0], length[13:0], session[10:0]}``
   * - ``gr_valid``
     - out
     - 1
     - core_clk
     - One grant in this cycle. Driven by a flop.
   * - ``gr_data``
     - out
     - 12
     - core_clk
     - ``{late, session[10:0]}``, valid with ``gr_valid``
   * - ``gr_credit``
     - in
     - 1
     - core_clk
     - Returns one grant credit in each cycle at 1
   * - ``up_valid``
     - in
     - 1
     - core_clk
     - An update beat is offered
   * - ``up_ready``
     - out
     - 1
     - core_clk
     - The slice can take an update beat
   * - ``up_data``
     - in
     - 32
     - core_clk
     - Header or payload beat of an update message
   * - ``st_flags``
     - out
     - 8
     - core_clk
     - Sticky error flags. Driven by flops.
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - core_clk
     - Test mode, held at 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - Chain inputs, bit j for chain j
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - Chain outputs. Tied to 0 in RTL, since the chains are stitched in
       layout.

The parameter ``WHEEL_SLOTS`` (1,024 by default, 768 to 1,536 in multiples
of 256) changes no port.

Events
------

An event carries a type, a length in bytes and the local session number. The
type codes and their effects are given in the plan (section Events). An
invalid type, or an event for a session in the wrong state, is taken and
dropped and changes nothing but its flag.

The slice takes an event into its pipeline in frame cycles 0 and 1. An event
that cannot enter the pipeline at once (in frame cycle 2, with its session
bank busy, with the wheel's link queue full or with events ahead of it) waits
in a four-entry queue, in order, and ``ev_ready`` is 0 while the queue could
not take another event. Events are processed in the order in which they were
taken.

Grants
------

A grant names the local session and carries the ``late`` bit. The bit, and
when and in which order sessions are granted, are specified in the plan
(section The timing wheel).

Update link
-----------

Each update message is two transfers, a header and then a payload. Their
formats are given in the plan (section Rate updates). The slice processes one
beat per frame, in frame cycle 2, so messages follow one another at most once
every six cycles. ``up_ready`` is 1 only in frame cycle 2. A header with an
unknown kind (0 or 4 to 15) sets ``bad_update``, and the slice still takes
the next beat as its payload and discards it. The top sends reserved header
bits as 0, and the slice ignores them.

A RATE payload is merged into the session word through its bank's write-back
queue. While the merge waits for room there, ``up_ready`` stays 0 and the
slice keeps event and pop reads off that bank, so the wait is bounded.
Outside a sweep, a slice takes the payload beat of a RATE message at most 40
``core_clk`` cycles after LAST_SESSION, LAST_RATE and LAST_INVERSE show it,
and that of a PROFILE or CLEAR message at most 200 ``core_clk`` cycles after
``reg_ack`` of its write.

In the top each link crosses the die between two stages. ``link_send``
beside the dispatch sends a beat only while it holds a credit, and
``link_port`` beside the slice takes the beat into flops, queues it and
drives ``up_valid`` and ``up_data`` from a head register. Every beat the
slice takes returns one credit. There are four credits and four entries, so
the queue never overflows and a slice that holds ``up_ready`` low stops only
its own link. Every wire between the two stages runs from a flop to a flop.

Status flags
------------

Each flag is set by its condition and stays set until a CLEAR message clears
it. A flag shows in ``st_flags`` in the cycle after the charge, credit return
or held wheel advance that sets it, and ``bad_update`` two cycles after its
payload beat is taken. A CLEAR takes effect two cycles after its payload
beat. The ``credit_error`` of a credit returned before the sweep ends shows
within the first two cycles after the sweep.

=== ====================== =========================================================
Bit Name                   Set when
=== ====================== =========================================================
0   ``arrive_not_idle``    ARRIVE for a session that is not idle
1   ``depart_not_granted`` DEPART_MORE or DEPART_EMPTY for a session not granted
2   ``charge_not_idle``    CHARGE for a session that is not idle
3   ``bad_type``           Event type 0, 5, 6 or 7
4   ``overrun``            R was held back because it reached S + WHEEL_SLOTS - 1
5   ``credit_error``       A credit return would take the count above 16
6   ``bad_update``         Update message with an unknown kind
7   ``saturated``          A charge was cut, at 2^31 sixteenths of scaled length
                           or at now + 2^27 cycles
=== ====================== =========================================================

Reset
-----

``core_rst_n`` must stay low for at least the length given in the plan
(section Resets), with ``core_clk`` running. The slice is in reset while its
synchronized reset is asserted. It asserts together with ``core_rst_n`` and
releases two ``core_clk`` edges after ``core_rst_n`` rises. The flops take
the reset at the first edge after it asserts. In reset,
``ev_ready``, ``up_ready``, ``gr_valid`` and ``st_flags`` are 0, and
``gr_credit`` is ignored. In the first cycle after reset ``frame`` is 0, and
the next 256 cycles sweep the memories. The outputs stay as in reset during
the sweep. ``now`` is 0 in the first cycle after the sweep, ``ev_ready``
rises in the cycle after that and ``up_ready`` in the first frame cycle 2
from then on, and an event or beat offered then is taken. Until then valid
and ready hold events and beats back, so none is lost. For example, with m
the first cycle after reset, the sweep takes cycles m + 1 to m + 256,
``now`` is 0 in m + 257, ``ev_ready`` rises in m + 258 and ``up_ready`` is
first 1 in m + 260.

The credit count is 16 from the end of reset, so a credit returned in the
first cycle after reset or during the sweep sets ``credit_error``.

Scan ports are not affected by reset.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 892.8 MHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz in ``func``, 100 MHz in ``shift``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ctl_clk
     - Request, held with ``reg_we``, ``reg_addr`` and ``reg_wdata`` until
       ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ctl_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ctl_clk
     - Byte address. Bits [1:0] must be 0.
   * - ``reg_wdata``
     - in
     - 32
     - ctl_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ctl_clk
     - The request is done, for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ctl_clk
     - Read data, valid with ``reg_ack``. 0 on a write or an error.
   * - ``reg_err``
     - out
     - 1
     - ctl_clk
     - The request was refused, valid with ``reg_ack``
   * - ``qmN_ev_valid``
     - in
     - 1
     - core_clk
     - Event offered to slice N (N = 0 to 3)
   * - ``qmN_ev_ready``
     - out
     - 1
     - core_clk
     - The top can take an event for slice N. Driven by a flop.
   * - ``qmN_ev_data``
     - in
     - 28
     - core_clk
     - As ``ev_data`` of the slice
   * - ``qmN_gr_valid``
     - out
     - 1
     - core_clk
     - One grant from slice N. Driven by a flop.
   * - ``qmN_gr_data``
     - out
     - 12
     - core_clk
     - As ``gr_data`` of the slice
   * - ``qmN_gr_credit``
     - in
     - 1
     - core_clk
     - Returns one credit to slice N
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - both
     - Test mode, held at 1 in ``shift``
   * - ``scan_in``
     - in
     - 36
     - both
     - [3:0] top chains, bit 4 + 8i + j for chain j of slice i (plan,
       section Scan)
   * - ``scan_out``
     - out
     - 36
     - both
     - As ``scan_in``. Bits [3:0] are 0 in RTL, and the slice bits are wired
       through. The chain ends carry data only in shift, so in functional
       operation ``scan_in`` is don't-care and ``scan_out`` must not be
       sampled.

Queue manager ports
-------------------

Each set of ``qmN_`` ports follows the stream rules above and reaches slice
N through two register stages in each direction: a port stage at the notch
and a transport stage beside the slice. The event stages are skid buffers,
so ``qmN_ev_ready`` comes from a flop and events keep their order. Grants
pass two stages and credits two stages, so credits and grants keep the
slice's count. ``EVENTS_i`` counts events taken at ``qm_port`` i and
``GRANTS_i`` the grants it sends.

The grant latency from these ports is counted as in the plan (section Grant
latency).

While the core domain is in reset, ``qmN_ev_ready`` and ``qmN_gr_valid`` are
0 and ``qmN_gr_credit`` is ignored. The register stages are cleared, so
events and credits held in them are dropped. After reset, the port stages can
take a few events while the slice sweeps. They are kept in order and reach
the slice when it raises ``ev_ready``, so an event offered in the first cycle
after reset is either held off or taken, never lost. ``qmN_gr_valid`` stays
0 after reset until the slice grants its first session.

The scan ports are not affected by either reset.


Register port
=============

Protocol
--------

A request is a level handshake on ``ctl_clk``.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and holds all four until it sees ``reg_ack``.
2. The top raises ``reg_ack`` for exactly one cycle. ``reg_rdata`` and
   ``reg_err`` are valid in that cycle.
3. The requester drops ``reg_req`` after ``reg_ack`` and keeps it at 0 for
   at least one cycle before the next request.

The latency is not fixed, because the request crosses into the core domain
and back. A RATE_NET write is acknowledged only when the rate engine takes
it, and the engine takes none while the policy table is being cleared.
``reg_ack`` does not rise without a request.

The top answers with ``reg_err`` at 1 in these cases:

* ``reg_addr[1:0]`` is not 0, or the address is not in the map
* a write to a read-only register
* a POLICY_CMD write of 1, 2 or 3 while the policy table is being cleared
  (see `Policy table clear`_)
* the core domain was in reset when the request started, or entered reset
  before carrying it out (see `Resets at the register port`_)

A refused write has no effect.

Reads of write-only registers return 0 without an error. Bits that a
register does not define read as 0 and ignore writes.

Register map
------------

All registers are 32 bits wide and live in the core domain. They take their
reset values on a core reset, and a control reset leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 12 15 7 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5348_5002
     - [31:0] constant
   * - 0x0004
     - STATUS
     - RW1C
     - 0
     - [0] no_policy: a rate update found its session's policy word not
       valid and sent nothing. Writing 1 clears it.
       [1] clearing (RO): a clear of the policy table runs.
       [2] cleared (RO): the last clear ran to its end. A core reset or a
       new clear command sets it to 0.
       Writes to bits 1 and 2 are ignored.
   * - 0x0010
     - POLICY_INDEX
     - RW
     - 0
     - [12:0] session for POLICY_CMD
   * - 0x0014
     - POLICY_LO
     - RW
     - 0
     - [31:0] policy word bits [31:0]
   * - 0x0018
     - POLICY_HI
     - RW
     - 0
     - [6:0] policy word bits [38:32]
   * - 0x001C
     - POLICY_CMD
     - WO
     - 
     - [31:0] command. 1 writes {POLICY_HI[6:0], POLICY_LO} to the entry
       at POLICY_INDEX. 2 reads that entry into POLICY_LO and POLICY_HI.
       3 clears the whole table. Any other value does nothing.
   * - 0x0020
     - RATE_SESSION
     - RW
     - 0
     - [12:0] session of the next rate update
   * - 0x0024
     - RATE_NET
     - WO
     - 
     - [31:0] net data rate in kb/s. The write issues a rate update for
       RATE_SESSION.
   * - 0x0030
     - PROFILE_WRITE
     - WO
     - 
     - [27:24] index, [16] atm, [15:8] PPPoE bytes, [7:0] VLAN bytes. The
       write sends a PROFILE message to all four slices.
   * - 0x0034
     - FLAG_CLEAR
     - WO
     - 
     - [9:8] slice, [7:0] mask. The write sends a CLEAR message to that
       slice.
   * - 0x0040
     - LAST_SESSION
     - RO
     - 0
     - [12:0] session of the last RATE message sent
   * - 0x0044
     - LAST_RATE
     - RO
     - 0
     - [25:0] effective rate in kb/s of the last RATE message sent
   * - 0x0048
     - LAST_INVERSE
     - RO
     - 0
     - [13:0] inverse rate code of the last RATE message sent
   * - 0x0100 + 0x10i
     - EVENTS_i
     - RO
     - 0
     - [31:0] events taken at ``qm_port`` i, wrapping
   * - 0x0104 + 0x10i
     - GRANTS_i
     - RO
     - 0
     - [31:0] grants sent at ``qm_port`` i, wrapping
   * - 0x0108 + 0x10i
     - FLAGS_i
     - RO
     - 0
     - [7:0] ``st_flags`` of slice i, through the register in ``link_port``

Here i is 0 to 3. Any other address, 0x010C + 0x10i included, answers with
``reg_err``.

The policy word has 39 bits: ceiling rate in kb/s [25:0], shaping
percentage [33:26], profile [37:34] and valid [38]. The policy table is not
cleared by any reset, and its contents after power-up are undefined until a
clear.

Rate update
-----------

The control plane writes RATE_SESSION and then RATE_NET. The RATE_NET write
is acknowledged when the rate engine takes the command, and the engine reads
the policy word of that session right after, before any later request can
reach the table. The engine takes a command only when the update dispatch has
taken its previous result, so a RATE message leaves ahead of every message
from a request made after the next RATE_NET write is acknowledged.

If the policy word is not valid, no message is sent, STATUS.no_policy is set
and LAST_SESSION, LAST_RATE and LAST_INVERSE stay as they were.
STATUS.no_policy is set before the register port serves another request.
Otherwise the engine computes the effective rate and its inverse code (plan,
section The charge) and sends a RATE message to slice ``session[12:11]``
with the local session ``session[10:0]`` and the profile from the policy
word. LAST_SESSION, LAST_RATE and LAST_INVERSE are written when the dispatch
hands the payload beat to the link, and the slice takes the beat within the
time given in `Update link`_.

For example, a policy word with a ceiling of 20,000 kb/s and 50% turns a net
rate of 24,000 kb/s into an effective rate of min(12,000, 20,000) =
12,000 kb/s. q = floor(468,084,326,400 / 12,000) = 39,007,027, whose leading
one is bit 25, so the code is exp 16 and man 595 - 512 = 83.

Policy table clear
------------------

A POLICY_CMD write of 3 writes the zero word (valid = 0) into all 8,192
entries, all four policy macros in parallel. The core domain carries it out
like a write of 1, when the policy table is free of the rate engine's read,
which keeps its priority, and the register port acknowledges it then. The
clear then runs for exactly 2,048 ``core_clk`` cycles (2.29 us). We count
these clear cycles from 0, starting with the cycle after the command is
carried out. In clear cycle r the zero word is written into row r of all
four macros, so entry i is cleared in clear cycle i[10:0].
STATUS.clearing reads 1 in clear cycles 0 to 2,047. STATUS.cleared reads 0
in them and 1 from the cycle after clear cycle 2,047 until the next core
reset or the next POLICY_CMD write of 3 that is carried out.

For example, software that has just powered up the block writes POLICY_CMD
= 3 and polls STATUS until bit 1 reads 0. If bit 2 then reads 1, the table
is clear, and software writes the policy words of the sessions it uses. A
rate update for any other session then finds valid = 0, sets
STATUS.no_policy and sends nothing. If bit 2 reads 0, a core reset stopped
the clear, and software writes POLICY_CMD = 3 again.

A request meets the clear if STATUS.clearing is 1 in the cycle in which the
core domain decodes it. The outcome for each kind of request is given in
`Where requests meet`_, and for the resets in `Resets at the register
port`_. A RATE_NET write that waits keeps its acknowledge open at least
until the clear ends, up to 2,048 ``core_clk`` cycles (about 574 ``ctl_clk``
cycles) after the decode, and then also waits for the rate engine. A refused
request is answered at once with ``reg_err``. At the pins the bridge's
synchronizers add about a cycle of either clock to when a request is
decoded, so a test at the edges of a clear accepts the outcome of either
neighbouring decode cycle.

Resets at the register port
---------------------------

Both resets have the minimum lengths given in the plan (section Resets), and
both clocks run during either reset. While ``ctl_rst_n`` is asserted,
``reg_ack`` stays 0 and requests are ignored. A request in progress when it
asserts is abandoned without ``reg_ack``. A write that had already reached the core domain took effect at
most once, and nothing is replayed later. After the control reset the bridge
is idle, and a request raised in its first cycle is served normally. A
request held high across the reset is not taken, and the requester must drop
``reg_req`` and raise it again.

A request that the core domain had already carried out when a core reset
asserts is acknowledged normally. A request whose commit falls at the first
``core_clk`` edge after the reset asserts counts as carried out, because the
bridge, the register block and the policy table decide it from their own
flops at that edge. Any other request that meets a core reset
is refused with ``reg_err``, and a refused write has no effect. This holds
for POLICY_CMD writes of 1 and 3 as well, and a refused clear writes no row.
A write carried out just before the reset is then undone by the reset, which
returns the registers to their reset values, except that a POLICY_CMD write
of 1 stands because reset does not clear the policy table.

A clear of the policy table stops at the first edge of a core reset. A reset
that first asserts in clear cycle k leaves rows 0 to k of all four macros
holding the zero word, and the other rows keep their old contents.
STATUS.clearing and STATUS.cleared read 0 after the reset, so software sees
that the clear did not finish and starts it again. A clear command carried
out just before the reset is acknowledged, but its clear stops at the reset
like any other and may have written no row at all.

A control reset does not stop a clear, since the core domain is not reset.
A POLICY_CMD write of 3 that the control reset abandons took effect at most
once, as any write does. Either its clear runs and the acknowledge is lost,
or it never started. A RATE_NET write that the clear holds back is dropped
when the core domain sees the control reset. It never reaches the rate
engine and does not set STATUS.no_policy, and the register block is free
for the next request as soon as the bridge is.

The bridge sees the end of a core reset about 4 ``ctl_clk`` cycles after
``core_rst_n`` rises (two ``core_clk`` edges for the core synchronizer, then
up to three ``ctl_clk`` edges for the bridge's own, derived). A request that
the bridge takes while it still sees the reset is refused, and any later one
is served normally. A request raised in the first cycle after the core reset
ends is therefore acknowledged, with or without ``reg_err``, and not left
hanging. Registers are accessible during the slice sweep. A RATE_NET write in
that time is taken unless a clear of the policy table runs, and its message
waits for ``up_ready``.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two events of one session, adjacent (frame cycles 0 and 1) or two
       cycles apart
     - As if the second were taken after the first had finished. The second
       sees the first's T, E and state. For example, CHARGE then ARRIVE
       links the session at E = max(T + scaled length, now), and ARRIVE
       then ARRIVE sets ``arrive_not_idle`` for the second.
   * - An update and an event of one session
     - An event whose bank read is issued after the update's payload beat
       was taken at ``up_data`` uses the new inverse rate and profile. An
       earlier one uses the old pair. No event mixes the two. A session
       already linked keeps its slot. At the top, the order between a
       RATE_NET write and the events of that session is free.
   * - An append and a pop on one list
     - Both take effect. The appended session goes behind all sessions
       already in the list. A pop of the last session and an append in one
       cycle leave the appended session alone in the list. No session is
       lost or granted twice.
   * - A link whose target slot S has passed
     - Cannot occur. A link in flight counts as occupying its target slot,
       so S does not pass it, and the session is popped in this turn of the
       wheel. A session eligible at once is linked at R, which S has not
       passed. A target ``WHEEL_SLOTS`` - 1 or more slots past S is parked
       at S - 1.
   * - A direct grant and an earlier event in flight to the wheel
     - The later event is linked at R, not granted directly, so grants keep
       their order.
   * - A grant and a credit return in one cycle
     - They cancel and the count is unchanged.
   * - Two events in one session bank
     - The second waits in the input queue, and events keep their order.
   * - The scrub and an event of one session
     - Order free. The scrub changes only an idle T older than 2^27 cycles,
       and the events that read an idle T use max(T, now), so the result is
       the same either way.
   * - A CLEAR and the setting of the same flag in one cycle
     - The flag stays set.
   * - A STATUS write of 1 and a new no_policy in one cycle
     - The bit stays set.
   * - A register request and a control reset
     - Abandoned without ``reg_ack``, as described in `Resets at the
       register port`_.
   * - A register request and a core reset
     - Refused with ``reg_err``, as described in `Resets at the register
       port`_.
   * - Two register requests to the same policy entry
     - The port serves one request at a time in the order they were made,
       so the second sees the result of the first (a write then a read-back
       returns the written word). A read command overwrites POLICY_LO and
       POLICY_HI.
   * - A POLICY_CMD write and a rate update of that session
     - The rate update uses the policy word as written by the requests
       acknowledged before its RATE_NET write, and by none after.
   * - A RATE_NET write and a clear of the policy table
     - A RATE_NET write that meets the clear waits. The rate engine takes no
       command while the clear runs, nor in the cycle in which the clear
       command is carried out, so the write is acknowledged in the cycle
       after the clear ends or later. The engine then reads the cleared
       word, sets STATUS.no_policy and sends no RATE message, and
       LAST_SESSION, LAST_RATE and LAST_INVERSE stay as they were. A rate
       update whose RATE_NET write was acknowledged before the clear command
       has read its policy word before the clear starts, so it uses the old
       word and its RATE message is sent.
   * - A POLICY_CMD write of 1 or 2 and a clear
     - Refused with ``reg_err``. The entry stays as the clear leaves it, and
       POLICY_LO and POLICY_HI keep their values.
   * - A POLICY_CMD write of 3 and a clear already running
     - Refused with ``reg_err``. The running clear goes on unchanged.
   * - A POLICY_CMD write of 0 or of 4 and above and a clear
     - Does nothing and is acknowledged without ``reg_err``.
   * - Any other register request and a clear
     - Served as usual, reads of STATUS included. PROFILE_WRITE and
       FLAG_CLEAR do not wait for the clear, and a STATUS write of 1 clears
       only no_policy.
   * - A request decoded in the first cycle after a clear ends
     - Served normally. STATUS.clearing reads 0 and STATUS.cleared 1, a
       POLICY_CMD write of 1, 2 or 3 is taken (3 starts a new clear of
       2,048 cycles), a policy read returns the zero word, and a RATE_NET
       write finds valid = 0.
   * - A PROFILE write and an event using that profile
     - Each slice writes the entry when it takes the payload beat. An event
       whose wire length is computed after that uses the new entry, an
       earlier one the old entry, and no event mixes them. The four slices
       can apply the write in different cycles, and the order against
       events at the top is free.
   * - A RATE message and a later PROFILE or CLEAR message to one slice
     - Order free, unless another RATE_NET write is acknowledged in between
       (see `Rate update`_).
   * - A counter read and an event or grant at that port
     - Order free. The read returns the count at some cycle during the
       request.
