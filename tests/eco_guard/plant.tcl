# Change list for the ECO guard test: the cells nearest the densest spot
# of the routed database, each to a wider master of the same function and Vt
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 30

# wider masters of one family keep the pin names, so swapMaster takes them
proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> function vt]} {
      dict lappend families "$function $vt" $master
    }
  }
}

# the next wider master, or none
proc larger {master} {
  if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> function vt]} {
    return NULL
  }
  set best NULL
  foreach other [dict get $::families "$function $vt"] {
    if {[$other getWidth] > [$master getWidth] && [pin_names $other] eq [pin_names $master]
        && ($best eq "NULL" || [$other getWidth] < [$best getWidth])} {
      set best $other
    }
  }
  return $best
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# densest spot: the cell with most cells within 1 um
set radius [expr {[$block getDbUnitsPerMicron] * 1}]
set centre {}
set most -1
foreach cell $cells {
  lassign $cell inst x y
  set near 0
  foreach other $cells {
    if {abs([lindex $other 1] - $x) <= $radius && abs([lindex $other 2] - $y) <= $radius} {
      incr near
    }
  }
  if {$near > $most} {
    set most $near
    set centre [list $x $y]
  }
}

set ranked {}
foreach cell $cells {
  lassign $cell inst x y
  lappend ranked [list $inst [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]]
}
set out [open $::env(RESULTS_DIR)/5_4_eco_changes_1.txt w]
set planted 0
foreach cell [lsort -real -index 1 $ranked] {
  set inst [lindex $cell 0]
  set master [larger [$inst getMaster]]
  if {$master eq "NULL"} {
    continue
  }
  puts $out "[$inst getName] [$master getName]"
  if {[incr planted] == $count} {
    break
  }
}
close $out
puts "planted $planted new sizes around ($centre), $most cells within 1 um"
