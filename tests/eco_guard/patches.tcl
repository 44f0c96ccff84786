# The ECO's wire guards on a bad input: the routed gcd after an extraction,
# which writes every wire again without its end-cap patches. The neighbour
# guard (FLW-0993) must find the changed wires, and the patch guard
# (FLW-1016) must stop the session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_patches.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set entries [wire_entries $block]
set patches [wire_patches $block]
define_process_corner -ext_model_index 0 eco
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {[catch {check_neighbours $entries [wire_entries $block] [dict create]} message]} {
  puts "neighbour guard: $message"
}
check_patches $patches [wire_patches $block]
