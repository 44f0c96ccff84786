# Hand-off constraints of one level in one mode, written from its final database

# The SDC runs at global level and sets plain names such as mode and name,
# so this script keeps its own settings in one array.
set handoff(mode) $::env(HANDOFF_MODE)
set handoff(design) $::env(DESIGN_NAME)
set handoff(sdc) $::env(HANDOFF_SDC)
set handoff(out) $::env(HANDOFF_SDC_DIR)/$handoff(design).$handoff(mode).sdc
set handoff(required) {}
if {[info exists ::env(HANDOFF_REQUIRED)]} {
  set handoff(required) $::env(HANDOFF_REQUIRED)
}

# corners and parasitics as in the flow
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$handoff(design)_$corner.spef
}

# Every file that the SDC sources is recorded, so that a budget file it does
# not read stops the hand-off instead of shipping the common budget.
set handoff(sourced) {}
proc record_source {command args} {
  lappend ::handoff(sourced) [file normalize [lindex $command end]]
}
trace add execution source enter record_source

set ::MODE $handoff(mode)
set ::clock_tree_built 1
read_sdc $handoff(sdc)
trace remove execution source enter record_source

foreach required $handoff(required) {
  if {[file normalize $required] ni $handoff(sourced)} {
    puts "HANDOFF ERROR: $handoff(sdc) does not source $required in mode $handoff(mode)"
    exit 1
  }
}

file mkdir [file dirname $handoff(out)]
write_sdc -no_timestamp $handoff(out)
set handoff(corner) [lindex $::env(CORNERS) 0]
puts [format "HANDOFF SDC %s %s: mean core_clk arrival %.1f ps at %s, written to %s" \
  $handoff(design) $handoff(mode) [mean_clock_arrival core_clk $handoff(corner)] $handoff(corner) $handoff(out)]
