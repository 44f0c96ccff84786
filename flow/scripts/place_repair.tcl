# Setup repair on the placed netlist, ahead of legalization

# Bounded effort: the worst 5% of the violating endpoints and at most 600
# moves, so that a netlist far from closure cannot hold the flow for an hour.
# The tree stage repairs again with its own settings.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 5 -max_iterations 600
report_worst_slack -max
report_tns
