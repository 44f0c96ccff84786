# Parasitics of the routed top, written under one corner's name

# ASAP7 ships one set of extraction rules, so every corner's SPEF comes from
# the same extraction. Each is written in its own session all the same, so
# that a kit with rules per corner needs only the model file changed here.
read_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(SPEF_CORNER).spef
