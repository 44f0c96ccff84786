# Rounds of the post-route ECO (ECO_ROUND, 1 when unset), per level
#
# The slice: round 1 splits nets whose routed wires leave load pins over
# the slew limit (less the flow's slew margin) with a buffer for the far
# loads. Round 2 works that database with threshold swaps and larger
# cells, and reroutes the resized cells' nets. Those nets' new wires are
# timed only once they are extracted, so round 3 works round 2's database
# again, with threshold swaps alone, which need no routing, by a loop of
# its own in eco_choose.tcl.
#
# The top: round 1 is eco.tcl (repair with buffers, every signal net
# routed again). Nothing after that reroute looked at slew: in the release
# 1.1 run of ed5415b the 163 um run of slice 2's scan_mode branch
# (wire3917 to wire374, over the slice's east edge, where no cell can
# stand) read 326.2 ps at SS at sign-off and by the flow's own extraction.
# So round 2 works round 1's extracted wires as the slice's split round
# does, with the top's 10% slew margin (288 ps), and gives a buffer that
# drives a net with one load over it the largest buffer (BUFx24 SLVT read
# 313.2 ps on that net, BUFx16f SLVT 315.7). Round 3 sizes cells and swaps
# flavours, as the slice's round 2 does. Round 1's reroute moves hold as
# well as setup (the run of cf41158 read +20.02 ps of hold at global route
# and -9.26 ps after round 1, on an input path into slice 0's queue-manager
# port skid), and no later round repaired hold, so round 4 puts delay
# buffers in front of the data pins under the hold margin (mode hold).
#
# A split round's moves: the slew limit, the split buffer, and optionally
# the driver for a buffer whose net has one load over the limit.
#
# Each round's mode: split, repair (repair_timing with the moves given),
# swap (the loop) or hold. A hold round's moves are the delay buffer and the
# most buffers that one data pin may get. A split round's moves are the slew in ps over which a
# load pin's net is split, at either corner, and the buffer: 272 ps is the
# 320 ps limit less the slice's slew margin of 15%. The settings stay here,
# out of the level's config.mk, which every stage before the ECO reads.
set ::eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_rounds [dict create \
  shaper_slice {
    1 {5_3_fillcell.odb 5_4_eco_1.odb split {272 BUFx12f_ASAP7_75t_L}}
    2 {5_4_eco_1.odb 5_4_eco_2.odb repair vt_swap,sizeup}
    3 {5_4_eco_2.odb 5_4_eco.odb swap {}}
  } \
  smilax_shp {
    2 {5_4_eco_1.odb 5_4_eco_2.odb split {288 BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_SL}}
    3 {5_4_eco_2.odb 5_4_eco_3.odb repair vt_swap,sizeup}
    4 {5_4_eco_3.odb 5_4_eco.odb hold {BUFx2_ASAP7_75t_R 3}}
  }]
# ECO_ROUND_SPEC gives a round of its own (input, output, mode, moves), for
# the guard tests on another design.
if {[info exists ::env(ECO_ROUND_SPEC)]} {
  set spec $::env(ECO_ROUND_SPEC)
} elseif {[dict exists $eco_rounds $::env(DESIGN_NAME) $::eco_round]} {
  set spec [dict get $eco_rounds $::env(DESIGN_NAME) $::eco_round]
} else {
  utl::error FLW 988 "ECO: there is no round $::eco_round for $::env(DESIGN_NAME)"
}
if {[llength $spec] != 4 || [lindex $spec 2] ni {split repair swap hold}} {
  utl::error FLW 988 "ECO: round $::eco_round: no input, output, mode and moves in: $spec"
}
lassign $spec ::eco_input ::eco_output ::eco_mode ::eco_moves
set ::eco_changes $::env(RESULTS_DIR)/5_4_eco_changes_$::eco_round.txt
