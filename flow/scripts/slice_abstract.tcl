# Slice abstract from the placed database: the LEF, or one corner's Liberty

set view $::env(ABSTRACT_VIEW)
set odb $::env(RESULTS_DIR)/3_place.odb

if {$view eq "lef"} {
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  exit
}

# One corner a session: with both corners loaded, the fast view takes the
# slow clock-to-output.
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
read_sdc $::env(SDC_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$view \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$view.lib
