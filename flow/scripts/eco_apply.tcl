# Post-route ECO, second session: make the threshold swaps that
# eco_in_place.tcl chose on a fresh load of the routed database.
#
# swapMaster between flavours of one layout keeps every pin, so no wire
# changes. Two guards stop the stage: a swap to a master of another size,
# and any change in the routed wires (the number of wire entries of each
# net, patches included, before and after).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]

proc wire_entries {block} {
  set entries [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    dict set entries [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
  }
  return $entries
}

set wires_before [wire_entries $block]
set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set f [open $swap_file]
set swapped 0
while {[gets $f line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    utl::error FLW 990 "ECO: unparsed line in $swap_file: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 991 "ECO: no instance or master for: $line"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 992 "ECO: $name [$old getName] -> $master_name changes the cell's size"
  }
  $inst swapMaster $master
  incr swapped
}
close $f

set wires_after [wire_entries $block]
set changed 0
dict for {name count} $wires_before {
  if {[dict get $wires_after $name] != $count} {
    if {$changed < 10} {
      puts "ECO: wire of $name changed: $count -> [dict get $wires_after $name] entries"
    }
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 993 "ECO: $changed routed nets changed their wires"
}
utl::info FLW 994 "ECO: $swapped swaps made on the routed database, every wire kept"
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# slack on this database's own extraction
define_process_corner -ext_model_index 0 eco
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_extracted.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_extracted.spef
}
puts "ECO applied"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
