Slice size against WHEEL_SLOTS
==============================

The slot count moves the size most, so we counted cells at three settings.
Each count is a Yosys synthesis of the slice at commit 86c776e with
``read_slang -G WHEEL_SLOTS=N``, flattened and mapped by ABC to the SS RVT
cells without buffering (the generator is the command below). The flow's own
mapping at 1,024 slots, with LVT and SLVT and buffering, gives 72,356 cells
(slice_place_second.rst).

============ ============ ============ ===========
WHEEL_SLOTS  Slot banks   Cells        Horizon
============ ============ ============ ===========
768          3            51,883       55.1 us
1,024        4            53,268       73.4 us
1,536        6            57,746       110.1 us
============ ============ ============ ===========

::

  yosys -p "read_slang <files> --top shaper_slice -G WHEEL_SLOTS=N;
            synth -flatten; dfflibmap -liberty <SEQ_RVT_SS>; abc -liberty <RVT_SS>; stat"

768 slots come nearest the planned 24,000 cells, but only by 1,385 cells
(2.6%). The bitmap and its search are not what makes the slice large: the
eight session banks with their write queues take about 3,500 to 4,000 cells
each. The slice still builds at the planned 1,024 slots, so that the macro
count stays at the specification's 52 while the size question is settled in
the session store. This choice is open (signoff/pending, row wheel_slots).

Counts at the third placement's RTL
-----------------------------------

The flow's own synthesis (``make slice_synth``, LVT, RVT and SLVT, with
buffering) at commit bc67d89 gave these counts.

============ ============ ============
WHEEL_SLOTS  Slot banks   Cells
============ ============ ============
768          3            64,211
1,024        4            66,171
1,536        6            72,105
============ ============ ============

768 slots save 1,960 cells (3.0%), so no setting comes near 24,000. At 768
the slot bank and row become the slot modulo and divided by three, which
puts a constant divider on the path from the search to the slot bank, the
wheel's longest path. That path meets timing at 1,024 slots after placement
(slice_place_third.rst), and 768 has not been placed. The slice stays at
1,024 slots, and the choice remains open.
