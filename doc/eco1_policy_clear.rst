=========================================
ECO 1: hardware clear of the policy table
=========================================

The policy table of release 1.1 is not cleared by any reset, and its
contents after power-up are undefined. Before its first rate update the
control plane must write all 8,192 entries through the register port, and a
rate update for a session that it has not yet written reads a word whose
valid bit is random, so it can send a RATE message built from noise. This
change adds a hardware clear. A write of 3 to ``POLICY_CMD`` writes the
zero word (valid = 0) into every entry, all four policy macros in parallel,
and ``STATUS`` shows while the clear runs. The change is made on the
released top as an ECO, so the slices, every port of the top, the slice's
port budget and the clocks stay as they are. This document gives the
change against the interface specification of release 1.1. Where it says
nothing, release 1.1's rules hold.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 12 15 7 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Change
   * - 0x0000
     - ID
     - RO
     - 0x5348_5002
     - The constant was 0x5348_5001 in release 1.1, so software can tell
       the two designs apart.
   * - 0x0004
     - STATUS
     - RW1C, RO
     - 0
     - [0] no_policy as before. New [1] clearing (RO): 1 while a clear of
       the policy table runs. New [2] cleared (RO): 1 from the cycle after a
       clear writes its last row until the next core reset or the next
       ``POLICY_CMD`` write of 3 that is carried out. Writes to bits 1 and 2
       are ignored.
   * - 0x001C
     - POLICY_CMD
     - WO
     -
     - New value 3 starts a clear of the whole policy table. Values 1 and 2
       are as before, and any other value still does nothing.

Operation
=========

A ``POLICY_CMD`` write of 3 is carried out like a write of 1: the core
domain takes it when the policy table is free of the rate engine's read,
which keeps its priority, and the register port acknowledges it then. The
rate engine takes no command in that cycle. The clear then runs for exactly
2,048 ``core_clk`` cycles (2.29 us), which we count from 0 starting with the
cycle after the command is carried out. In clear cycle ``r`` the zero word
is written into row ``r`` of all four macros at once, so entry ``i`` is
cleared in clear cycle ``i[10:0]``. ``STATUS.clearing`` reads 1 in clear
cycles 0 to 2,047, and ``STATUS.cleared`` reads 0 in them and 1 from the
cycle after clear cycle 2,047.

For example, software that has just powered up the block writes
``POLICY_CMD`` = 3 and polls ``STATUS`` until bit 1 reads 0. If bit 2 then
reads 1, the table is clear, and software writes the policy words of the
sessions it uses. A rate update for any other session then finds valid = 0,
sets ``STATUS.no_policy`` and sends nothing. If bit 2 reads 0, a core reset
stopped the clear, and software writes ``POLICY_CMD`` = 3 again.

Where requests meet the clear
=============================

A request is judged in the cycle in which the core domain decodes it. It
meets the clear if ``STATUS.clearing`` is 1 in that cycle. Waiting keeps
the register port's acknowledge open at least until the clear ends, up to
2,048 ``core_clk`` cycles (about 574 ``ctl_clk`` cycles) after the decode,
and a ``RATE_NET`` write then also waits for the rate engine as in release
1.1. Refusing answers at once with ``reg_err``, and a refused write has no
effect. At the pins the bridge's synchronizers add about a cycle of either
clock to when a request is decoded, so a test at the edges of a clear
accepts the outcome of either neighbouring decode cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``RATE_NET`` write while the clear runs
     - Waits. The rate engine takes no command while the clear runs, so the
       write is acknowledged in the cycle after the clear ends or later.
       The engine then reads the cleared word, sets ``STATUS.no_policy``
       and sends no RATE message, and ``LAST_SESSION``, ``LAST_RATE`` and
       ``LAST_INVERSE`` stay as they were. This also holds during the
       slice sweep after a core reset, where a ``RATE_NET`` write of
       release 1.1 is taken at once.
   * - A rate update whose ``RATE_NET`` write was acknowledged before the
       ``POLICY_CMD`` write of 3
     - Unchanged. The engine reads the policy word right after it takes
       the command and ahead of any later request, so the update has passed
       its table read before the clear starts. It uses the old word and its
       RATE message is sent as in release 1.1.
   * - ``POLICY_CMD`` write of 1 or 2 while the clear runs
     - Refused with ``reg_err``. A write leaves the entry as the clear
       leaves it, and a read leaves ``POLICY_LO`` and ``POLICY_HI`` as they
       were.
   * - A second ``POLICY_CMD`` write of 3 while a clear runs
     - Refused with ``reg_err``. The running clear goes on unchanged.
   * - Any other register request while the clear runs
     - Served as in release 1.1, reads of ``STATUS`` included.
       ``PROFILE_WRITE`` and ``FLAG_CLEAR`` do not wait for the clear, and
       a ``STATUS`` write of 1 clears only ``no_policy``.
   * - A ``POLICY_CMD`` write of 0 or of 4 and above while the clear runs
     - Does nothing and is acknowledged without ``reg_err``, as in release
       1.1.
   * - A core reset alone in the middle of a clear
     - The clear stops at the reset's first edge. A reset that first
       asserts in clear cycle ``k`` leaves rows 0 to ``k`` of all four
       macros holding the zero word, and the other rows keep their old
       contents, since no reset clears the table. ``STATUS.clearing`` and
       ``STATUS.cleared`` read 0 after the reset, so software sees that the
       clear did not finish and starts it again. A ``POLICY_CMD`` write of
       3 that the core domain carried out before the reset is acknowledged
       normally, but its clear stops at the reset like any other and may
       have written no row at all. One that meets the core reset before the
       core domain has carried it out is refused, as any such request is,
       and starts no clear.
   * - A control reset alone in the middle of a clear
     - The clear runs to its end, since the core domain is not reset. A
       ``POLICY_CMD`` write of 3 that the control reset abandons took effect
       at most once, as any write does: either its clear runs and the
       acknowledge is lost, or it never started. A ``RATE_NET`` write that
       the clear holds back is dropped when the core domain sees the
       control reset. It never reaches the rate engine, does not set
       ``STATUS.no_policy``, and the register block is free for the next
       request as soon as the bridge is.
   * - A request decoded in the first cycle after the clear ends
     - Served as in release 1.1. ``STATUS.clearing`` reads 0 and
       ``STATUS.cleared`` 1, a ``POLICY_CMD`` write of 1, 2 or 3 is taken
       (3 starts a new clear of 2,048 cycles), a read returns the zero word,
       and a ``RATE_NET`` write finds valid = 0.

Implementation
==============

The change lies in the top's ``csr_block`` and ``policy_table``. The
register block decodes the new command and the refusals, and holds the
rate command back in the cycle of a clear command and while the clear
runs. The policy table gets an 11-bit row counter, a running flag and the
done flag. While the running flag is set, the macros' enables are all on,
their write enable is on, their address is the row counter and their write
data is zero, and neither requester is served. The macro enables come from
the running flag's registers alone and are not gated by the reset, so the
row at the macro pins when a reset asserts is written whole. The macro
wrapper writes all 39 bits of a word, so no write mask is involved. The new
flops are scan flops on one of the top's chains.
