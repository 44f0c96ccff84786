# Early checks after global placement: constraints, macros and supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# unconstrained endpoints, missing delays, loops
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}

# patterns that match nothing
# Every literal get_* pattern of the committed SDC is queried again, because
# a pattern that matches nothing is only a warning when the SDC is read.
set sdc [open $::env(SDC_SOURCE)]
set text [read $sdc]
close $sdc
foreach {match command patterns} [regexp -all -inline {\[(get_ports|get_clocks|get_lib_cells|get_pins|get_cells|get_nets) +(\{[^\}]*\}|[^\]\s]+)\]} $text] {
  foreach pattern [string trim $patterns "{}"] {
    if {[string match {*$*} $pattern]} {
      continue
    }
    if {[llength [$command -quiet $pattern]] == 0} {
      lappend failures "$command $pattern matches nothing"
    }
  }
}

# macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# signal pins on the routing grid
# A pin whose centre lies off every track of its layer is never reached by
# the detailed router, which only says so at its very end.
set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set grid_lines [$tracks getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set grid_lines [$tracks getGridX]
      }
      if {[lsearch -exact -integer $grid_lines $centre] < 0} {
        lappend failures "pin [$bterm getName] on [$layer getName] lies off the routing tracks"
      }
    }
  }
}

# supplies
# Cells added by buffering and repair get their supply pins here, as after
# every step that adds cells. Unlegalized cells are off the rails, so the grid
# is judged for the macros and block pins only.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins have no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend failures "supply [$net getName]: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Flow check failed: $failure"
  }
  utl::error FLW 930 "[llength $failures] flow checks failed after global placement"
}
utl::info FLW 931 "Flow checks passed: constraints, [llength $macros] macros, pins on tracks, supplies"
