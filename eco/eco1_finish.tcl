# ECO 1, second session: fill, guards and results of the routed ECO
#
# eco/eco1_layout.tcl leaves the routed database eco1_routed.odb and a
# snapshot of the released layout (each net's wire entries and the end-cap
# patches) with the lists of what it added and routed again, and the hold
# repair (eco/eco1_hold.tcl, eco/eco1_hold_apply.tcl) adds its buffers in
# eco1_hold.odb. This session
# fills the rows again, as the flow's ECO stages do, checks that no released
# net off the list changed its wires beyond the flow's 1% bound and that the
# end-cap patches are kept, writes the change list, the database, its DEF,
# its netlist and its SDC, and only then extracts and reports timing and slew
# (extraction drops the patches, eco_patches.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_patches.tcl
load_design eco1_hold.odb eco1_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
source $results/eco1_snapshot.tcl
source $results/eco1_hold_snapshot.tcl
set new_cell_names [concat $new_cell_names $hold_cell_names]
set touched_names [lsort -unique [concat $touched_names $hold_net_names]]
set report_dir $::env(REPORTS_DIR)
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}
set new_cells {}
foreach name $new_cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 2125 "ECO 1: new cell $name is not in the routed database"
  }
  lappend new_cells $inst
}
set touched [dict create]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 2125 "ECO 1: rerouted net $name is not in the routed database"
  }
  dict set touched $name $net
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------- guards
# every signal net of two pins or more, released or new, has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 2127 "ECO 1: [llength $unrouted] signal nets have no wires, among them [lrange $unrouted 0 4]"
}
set changed [check_neighbours $wires_before [wire_entries $block] $touched]
check_patches $patches_before [wire_patches $block]

# the change, for the record
set f [open $report_dir/eco1_changes.txt w]
puts $f "# ECO 1 layout change, written by eco/eco1_finish.tcl"
puts $f "cells_added [llength $new_cells]"
puts $f "nets_rerouted [dict size $touched]"
puts $f "neighbour_nets_changed $changed"
puts $f "released_pins_moved [llength $moved_pins]"
puts $f "clock_leaves $clock_leaf_names"
lassign $scan_entry chain_in scan_lines next_flop
puts $f "scan_chain_entry $chain_in -> [join $scan_lines { -> }] -> $next_flop/SI"
foreach pin $moved_pins {
  puts $f "moved_pin [plain $pin]"
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $f [format "cell %-48s %-22s %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name net} $touched {
  puts $f "net [plain $name]"
}
close $f
utl::info FLW 2120 "ECO 1: [llength $new_cells] cells added, [dict size $touched] nets routed again, $changed nets beside them changed"

write_db $results/6_final.odb
write_def $results/6_final.def
# as the flow's final report writes it: no filler, decap or tap cells
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $results/eco1_start.sdc $results/6_final.sdc

# ---------------------------------------------------------------- timing
define_process_corner -ext_model_index 0 eco1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco1_extracted.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco1_extracted.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco1_extracted.spef
}
set ::sta_crpr_enabled 1
puts "ECO 1 timing on this database's own extraction"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  puts "max slew at $corner"
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
set new_pins {}
foreach inst $new_cells {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      lappend new_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts "worst setup path through the new cells"
report_checks -through $new_pins -path_delay max -format full_clock_expanded -digits 1
puts "worst hold path through the new cells"
report_checks -through $new_pins -path_delay min -format full_clock_expanded -digits 1
