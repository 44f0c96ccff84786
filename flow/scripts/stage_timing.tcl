# Estimate and timer settings, sourced by every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and M5 (about 19 ohm/um), so estimate it on M5.
set_wire_rc -clock -layer M5

# Signal wires before global route, where the design gives its own estimate
if {[info exists ::env(SIGNAL_WIRE_RC)] && $::env(SIGNAL_WIRE_RC) ne ""} {
  lassign $::env(SIGNAL_WIRE_RC) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}

# Clock reconvergence pessimism removal, on or off by level (FLOW_CRPR)
set ::sta_crpr_enabled $::env(FLOW_CRPR)
