# Rounds of the top's post-route ECO, read by flow/scripts/eco_round.tcl
# (round: input, output, mode, moves). The modes and moves are described
# there. This file is the top's alone, so a change to it leaves the slice's
# ECO stage as it is.
#
# Round 1 is eco.tcl (repair with buffers, every signal net routed again),
# and has no entry here. Nothing after that reroute looked at slew: in the
# release 1.1 run of ed5415b the 163 um run of slice 2's scan_mode branch
# (wire3917 to wire374, over the slice's east edge, where no cell can
# stand) read 326.2 ps at SS at sign-off and by the flow's own extraction.
# So round 2 works round 1's extracted wires as the slice's split round
# does, with the top's 10% slew margin (288 ps), and gives a buffer that
# drives a net with one load over it the largest buffer (BUFx24 SLVT read
# 313.2 ps on that net, BUFx16f SLVT 315.7). Round 3 sizes cells and swaps
# flavours, as the slice's round 2 does. Round 1's reroute moves hold as
# well as setup (the run of cf41158 read +20.02 ps of hold at global route
# and -9.26 ps after round 1, on an input path into slice 0's queue-manager
# port skid), so round 4 puts up to three BUFx2 RVT buffers in front of
# each data pin under 5 ps of hold. Its margin is half the flow's hold
# margin (ECO_HOLD_MARGIN, 10 ps, with which round 1 repairs), so that it
# buffers the pins that the reroute took down, not every pin near the
# margin, each of which is a net routed again.
set eco_rounds {
  2 {5_4_eco_1.odb 5_4_eco_2.odb split {288 BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_SL}}
  3 {5_4_eco_2.odb 5_4_eco_3.odb repair vt_swap,sizeup}
  4 {5_4_eco_3.odb 5_4_eco.odb hold {BUFx2_ASAP7_75t_R 3 5}}
}
