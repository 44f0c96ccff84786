# link_port cells set free after global placement

# top_link_hold.tcl fixed each link_port's cells beside its slice for global
# placement. Repair may now size them and legalization may move them, which
# it does only locally. They are not fenced in: a fence keeps out the clock
# and hold buffers that their flops need too, and on a trial the hold
# buffers piled up around the fences overflowed the global route of the
# channel between slices 0 and 3.

source $::env(FLOW_SCRIPTS)/top_link_cells.tcl

for {set index 0} {$index < 4} {incr index} {
  set held 0
  foreach inst [link_port_cells $index] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr held
    }
  }
  if {$held == 0} {
    utl::error FLW 965 "link_port of slice $index was not held"
  }
  utl::info FLW 966 "link_port of slice $index: $held cells set free"
}
