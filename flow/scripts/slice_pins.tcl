# Slice pin constraints, north and east edges only

set block [ord::get_db_block]

# Ports whose names start with one of the prefixes, supply pins aside.
proc ports_with {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# north: events, update link, clock and reset (M5)
set north [ports_with {ev_ up_ core_}]
set_io_pin_constraint -region top:* -pin_names $north

# east: grants, status and scan (M4)
set east [ports_with {gr_ st_ scan_}]
set_io_pin_constraint -region right:* -pin_names $east

set placed [expr {[llength $north] + [llength $east]}]
set signals [llength [ports_with {""}]]
if {$placed != $signals} {
  utl::error FLW 920 "Slice pins: $placed of $signals ports have an edge"
}
