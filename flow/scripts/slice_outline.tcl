# Slice outline from the synthesized netlist, sets DIE_AREA and CORE_AREA

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# netlist area
# Each DFFHQN is counted at the size of the SDFH that replaces it after
# initialize_floorplan, so the starting utilization already holds scan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die for the target utilization
# The core is the die less the margin on every side, and the die is the
# landscape rectangle. Solve (aspect * h - 2m) * (h - 2m) = core area for h.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect $::env(SLICE_ASPECT)
set margin $::env(SLICE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# snap to rows and sites
set row 0.27
set site 0.054
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($aspect * $height / $site) * $site}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "Slice outline: cells %.1f um2, macros %.1f um2, target %.0f%%" \
  $cell_area $macro_area [expr {$utilization * 100}]]
puts [format "Slice outline: die %.3f x %.3f um (%.3f:1), core %.1f um2, utilization %.1f%%" \
  $width $height [expr {$width / $height}] $core [expr {100.0 * ($cell_area + $macro_area) / $core}]]
