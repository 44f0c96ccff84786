# Wires of a routed database, one line a net: name, wire length (um), vias
# and a hash of the decoded wire, sorted by name. Two digests of the same
# netlist show which nets a second detailed route drew differently.
# openroad -no_init -exit scripts/route_digest.tcl with ODB and OUT set
package require sha1
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set lines {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend lines [format "%s 0 0 -" [$net getName]]
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vias 0
  set length 0
  set last ""
  set items {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
      lappend items $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend items [[$decoder getVia] getName]
      incr vias
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [[$decoder getTechVia] getName]
      incr vias
    } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
              || $opcode == $odb::dbWireDecoder_SHORT} {
      set last ""
      lappend items $opcode [[$decoder getLayer] getName]
    } else {
      lappend items $opcode
    }
  }
  set hash [string range [sha1::sha1 -hex [join $items]] 0 11]
  lappend lines [format "%s %.3f %d %s" [$net getName] [expr {$length / $units}] $vias $hash]
}

set out [open $::env(OUT) w]
puts $out [join [lsort $lines] \n]
close $out
puts "[llength $lines] nets written to $::env(OUT)"
