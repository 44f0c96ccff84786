# Rounds of the slice's post-route ECO, read by flow/scripts/eco_round.tcl
# (round: input, output, mode, moves). The modes and moves are described
# there. This file is the slice's alone, so a change to the top's rounds
# leaves the slice's ECO stage as it is.
#
# Round 1 splits nets whose routed wires leave load pins over the slew
# limit less the slice's slew margin of 15% (272 ps of 320) with a buffer
# for the far loads. Round 2 works that database with threshold swaps and
# larger cells, and reroutes the resized cells' nets. Those nets' new wires
# are timed only once they are extracted, so round 3 works round 2's
# database again, with threshold swaps alone, which need no routing.
set eco_rounds {
  1 {5_3_fillcell.odb 5_4_eco_1.odb split {272 BUFx12f_ASAP7_75t_L}}
  2 {5_4_eco_1.odb 5_4_eco_2.odb repair vt_swap,sizeup}
  3 {5_4_eco_2.odb 5_4_eco.odb swap {}}
}
