Slice, third routed run
=======================

This run builds the slice with the pop's late flag decided in the decide
cycle (commit 09b27ff), the scan pins at the south end of the east edge, the
frozen outline and 8 threads. It took two attempts. Both used the slice RTL
of d7437d3; the top's RTL changed during the second one, and a synthesis of
the slice from the later RTL gave a byte-identical netlist (sha1 4e44a2e9 of
``1_2_yosys.v``), so the second attempt's stages stand for that RTL.

First attempt, stopped at detailed routing
------------------------------------------

The first attempt kept the placement settings of the last pass, with a 10%
slew margin. Its placement looked better than the last pass's, and global
route then fell far behind it::

    worst slack max -24.81       3_4_place_resized   tns max -95.59
    worst slack max -32.95       4_1_cts             tns max -6090.28
        0* ... -198.130 ... -193076.5 ... 3844 | scaler.operand_length\[13\]
    final | ... -168.453 ... -145604.3 ... 3688 | scaler.operand_length\[13\]   (5_1_grt)

With the placement estimate, 910 endpoints from the ``ev_data`` pins into
the session banks' write queues already failed after the tree (worst
-28.9 ps), where the last pass had 95 from ``ev_valid`` (-11.7 ps). The IO
placer had put the north pins 25 um further west. At global route 3,688
endpoints failed and repair could not follow, so the run was stopped as
detailed routing began. The placement had judged the slice 144 ps too well,
which is the gap that runs/slice_stage_gap.rst measures on the last pass.

Second attempt
--------------

The second attempt adds the fix of runs/slice_stage_gap.rst: signal wires at
1.2 times the platform's capacitance until global route, 54 ps of setup
uncertainty and 30 ps of SRAM clock latency before the tree, and a 15% slew
margin. Placement now judges the slice pessimistically, and the figures
converge toward sign-off instead of away from it::

    final | ... -71.017 ... -14463.7 ... 1217 | scaler.operand_length\[13\]   (3_4_place_resized)
    final | ... -69.679 ...  -1969.9 ...  337 | scaler.operand_length\[13\]   (4_1_cts)
    final | ... -47.337 ...   -272.3 ...   10 | scaler.operand_length\[13\]   (5_1_grt)
    worst slack max -46.49   tns max -338.09   worst slack min 1.65           (6_report)

Global route had no overflow (30.7% of the resources), and detailed routing
ended with 0 violations after 46.7 minutes on 8 threads (26.9 GB peak).
The late-flag path is gone from the worst paths. What remains is the SRAM
read of a session bank into the length scaler's operand (10 endpoints at
global route), which placement already named.

========================== ============ ============ ============= ============
Stage (flow, CRPR off)     Last pass    First        Second        Sign-off
                           (d32d5a5)    attempt      attempt       (second)
========================== ============ ============ ============= ============
Placement WNS / TNS        -21.6 / 0.07 -24.8 / 0.10 -71.0 / 14.5  
Tree WNS / TNS             -68.0 / 0.48 -31.6 / 6.19 -69.7 / 1.97  
Global route WNS / TNS     -116.0 / 5.4 -168.5 / 146 -47.3 / 0.27  
Final WNS / TNS            -124.9 / 3.4 stopped      -46.5 / 0.34  -33.5 / 0.17
Hold at final              +4.2         stopped      +1.7          -1.3
Cells                      83,096                    83,073
Utilization at final       58.7%                     59%
========================== ============ ============ ============= ============

TNS in ns. The flow's figures are with CRPR off and read 10 to 17 ps worse
than sign-off's.

Views
-----

The views are written with the fix of runs/slice_view_hold.rst. Their mean
core_clk arrival is 268.1 ps at SS, 164.9 ps at FF and 202.4 ps at TT; the
last pass's FF view read 97.5 ps, because it had been timed without wires.

Not done
--------

The slice ECO stage stays off (SLICE_SKIP_ECO = 1): its reroute would cost
another detailed route of about 45 minutes, and the slice is closed again
against the rebudgeted port set in any case.
