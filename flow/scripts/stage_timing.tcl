# Estimate and timer settings, sourced by every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and M5 (about 19 ohm/um), so estimate it on M5.
set_wire_rc -clock -layer M5

# Clock reconvergence pessimism removal is off in the flow. With the 5% OCV
# derates and a propagated tree it kept one arrival per launching clock leaf,
# and a setup repair iteration on the slice took 15 s instead of 0.2 s. The
# flow's slack is then pessimistic by the derated common clock path (about
# 10 ps), and sign-off, which keeps it on, reads better.
set ::sta_crpr_enabled 0
