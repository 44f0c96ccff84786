# Clock leaves of a database by reach: the farthest register or macro clock
# pin from the leaf's driver, the span of its sinks and their count.
# openroad -no_init -exit scripts/clock_leaves.tcl with ODB set, and LEAVES
# for the number of lines (default 10)
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set count [expr {[info exists ::env(LEAVES)] ? $::env(LEAVES) : 10}]

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  lappend rows [list [expr {$reach / $units}] [expr {$span / $units}] [llength $sinks] \
    [$net getName] [[[$driver getInst] getMaster] getName] [expr {$driver_x / $units}]]
}

puts [format "%d clock leaves" [llength $rows]]
puts [format "%8s %8s %6s  %-40s %-22s %8s" reach_um span_um sinks leaf driver driver_x]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
  puts [format "%8.1f %8.1f %6d  %-40s %-22s %8.1f" {*}$row]
}
