# Rounds of the slice's post-route ECO (ECO_ROUND, 1 when unset)
#
# Round 1 works the routed database with threshold swaps and larger cells,
# and reroutes the resized cells' nets. Those nets' new wires are timed only
# once they are extracted, so round 2 works round 1's database again, with
# threshold swaps alone, which need no routing, by a loop of its own in
# eco_choose.tcl.
set ::eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $::eco_round {
  1 {
    set ::eco_input 5_3_fillcell.odb
    set ::eco_output 5_4_eco_1.odb
    set ::eco_moves vt_swap,sizeup
  }
  2 {
    set ::eco_input 5_4_eco_1.odb
    set ::eco_output 5_4_eco.odb
    set ::eco_moves {}
  }
  default {
    utl::error FLW 988 "ECO: there is no round $::eco_round"
  }
}
set ::eco_changes $::env(RESULTS_DIR)/5_4_eco_changes_$::eco_round.txt
