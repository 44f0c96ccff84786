# SRAM clock pins onto the register tree, then timing repair with the
# port budgets measured on the built tree

set block [ord::get_db_block]

# register leaf nets of the tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}

foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set box [$net getTermBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $net
      set best_distance [expr {$dx + $dy}]
    }
  }
  $pin connect $best
}
utl::info FLW 971 "[llength $::sram_clock_pins] SRAM clock pins joined to register leaves"

# Port budgets count from the mean clock arrival, known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
estimate_parasitics -placement

# Setup repair is bounded like the placement repair, since the netlist is
# still far from closure. Hold is repaired in full: the SRAM inputs and the
# scan shift paths need it at every corner.
repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/stage_report.tcl
