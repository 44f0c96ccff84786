# Slice abstract: the LEF, or one corner's Liberty view and SPEF

set view $::env(ABSTRACT_VIEW)
set source $::env(ABSTRACT_SOURCE)
set name $::env(DESIGN_NAME)
set out $::env(ABSTRACT_DIR)
set odb $::env(RESULTS_DIR)/$source.odb

if {$view eq "lef"} {
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  exit
}

# One corner a session: with both corners loaded, the fast view takes the
# slow clock-to-output.
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb

# Pessimism removal is off, as in the flow stages: the view's arcs start or
# end at a port, so no path in them has a common clock branch to credit.
set ::sta_crpr_enabled 0

# Once the tree is built, the SDC propagates the clock and counts the port
# budgets from its mean arrival. The view's clock tree arcs then carry the
# slice's own insertion delay, which the top's tree balances against.
if {$source eq "6_final"} {
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/${name}_$view.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_SOURCE)
if {$source ne "3_place"} {
  puts [format "Slice view %s: mean core_clk arrival %.1f ps" $view [mean_clock_arrival core_clk]]
}

write_timing_model -library_name ${name}_$view $out/${name}_$view.lib
