# Rounds of the post-route ECO (ECO_ROUND, 1 when unset). Each level's
# rounds are in eco_rounds.tcl beside its config.mk, which gives each round
# its input, output, mode and moves; each level's ECO stage hashes its own
# file alone.
#
# Each round's mode: split, repair (repair_timing with the moves given),
# swap (the loop in eco_choose.tcl) or hold. A split round's moves are the
# slew in ps over which a load pin's net is split, at either corner, the
# split buffer, and optionally the driver for a buffer whose net has one
# load over the limit. A hold round's moves are the delay buffer, the
# most buffers that one data pin may get, and the hold margin in ps. The settings stay out of the
# level's config.mk, which every stage before the ECO reads.
set ::eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# ECO_ROUND_SPEC gives a round of its own (input, output, mode, moves), for
# the guard tests on another design.
if {[info exists ::env(ECO_ROUND_SPEC)]} {
  set spec $::env(ECO_ROUND_SPEC)
} else {
  set rounds_file [file join [file dirname $::env(FLOW_SCRIPTS)] $::env(DESIGN_NAME) eco_rounds.tcl]
  if {![file exists $rounds_file]} {
    utl::error FLW 988 "ECO: no rounds for $::env(DESIGN_NAME): $rounds_file is missing"
  }
  source $rounds_file
  if {![dict exists $eco_rounds $::eco_round]} {
    utl::error FLW 988 "ECO: there is no round $::eco_round for $::env(DESIGN_NAME)"
  }
  set spec [dict get $eco_rounds $::eco_round]
}
if {[llength $spec] != 4 || [lindex $spec 2] ni {split repair swap hold}} {
  utl::error FLW 988 "ECO: round $::eco_round: no input, output, mode and moves in: $spec"
}
lassign $spec ::eco_input ::eco_output ::eco_mode ::eco_moves
set ::eco_changes $::env(RESULTS_DIR)/5_4_eco_changes_$::eco_round.txt
