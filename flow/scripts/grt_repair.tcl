# Repair on global route parasitics

# Setup repair is bounded, as at the earlier stages. The flow's own
# incremental repair (SKIP_INCREMENTAL_REPAIR) is off because it has no
# bound, and runs here in its place.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(GRT_SETUP_ITERATIONS)
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antennas
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

global_connect
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_guides $::env(RESULTS_DIR)/route.guide
