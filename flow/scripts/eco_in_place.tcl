# Post-route ECO in place: faster threshold flavours on extracted parasitics

# The slice's cells come in three threshold flavours of one layout, so a
# swap keeps every pin and wire where it was and nothing is routed again.
# A round that moves or buffers cells needs a reroute, and on the routed
# slice those failed: the incremental global route stopped on RSZ-0074 or
# rerouted every net over its old wires, and a full reroute left no end-cap
# patches (20,349 V1 enclosure and 12,000 corner spacing misses).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

define_process_corner -ext_model_index 0 eco
read_extraction $eco_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
eco_report before

# A resize makes the global router follow the cell through the stored
# guides, which it loads only when asked whether it has routes. Until then
# the first resize crashed it.
if {![grt::have_routes]} {
  utl::error FLW 996 "ECO: the routed database holds no global route"
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
      [$inst getLocation] [$inst getOrient] [lsort $pins]]
  }
  return $state
}

set before [cell_state]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose

# The swap sequence still sizes some cells up (BUFx2 to BUFx3, wider).
# Those go back to their own master, so that every cell keeps its size,
# place, orientation and nets.
set restored 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if {[[$inst getMaster] getWidth] != [lindex $old 1] || [[$inst getMaster] getHeight] != [lindex $old 2]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $old 0]]
    incr restored
  }
}
set after [cell_state]
if {[dict size $after] != [dict size $before]} {
  utl::error FLW 997 "ECO: [dict size $before] cells before, [dict size $after] after"
}
set swapped 0
dict for {name old} $before {
  set new [dict get $after $name]
  if {[lrange $old 1 end] ne [lrange $new 1 end]} {
    utl::error FLW 998 "ECO: $name changed more than its flavour: $old -> $new"
  }
  if {[lindex $old 0] ne [lindex $new 0]} {
    incr swapped
  }
}
utl::info FLW 999 "ECO: $swapped cells swapped in place, $restored resized cells restored, no net rerouted"

write_db $::env(RESULTS_DIR)/5_4_eco.odb

read_extraction $eco_spef
eco_report after
