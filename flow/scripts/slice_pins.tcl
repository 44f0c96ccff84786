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

# east: grants and status (M4)
set east [ports_with {gr_ st_}]
set_io_pin_constraint -region right:20-* -pin_names $east

# Scan pins sit at the south end of the east edge. Every placement then has
# them beside a channel mouth or the die's south-east corner, where the top's
# scan ports are, so each top port is a short wire from its slice pin.
set scan [ports_with {scan_}]
set_io_pin_constraint -region right:0-15 -pin_names $scan

set placed [expr {[llength $north] + [llength $east] + [llength $scan]}]
set signals [llength [ports_with {""}]]
if {$placed != $signals} {
  utl::error FLW 920 "Slice pins: $placed of $signals ports have an edge"
}
