# Slice outline, fixed; sets DIE_AREA and CORE_AREA and reports the netlist's utilization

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

# The outline is frozen. The die stays at its fixed size whatever the
# netlist's area, and the starting utilization is reported against the target.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set margin $::env(SLICE_MARGIN)
lassign $::env(SLICE_DIE) width height
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "Slice outline: cells %.1f um2, macros %.1f um2, target %.0f%%" \
  $cell_area $macro_area [expr {$utilization * 100}]]
puts [format "Slice outline: die %.3f x %.3f um (%.3f:1), core %.1f um2, starting utilization %.1f%%" \
  $width $height [expr {$width / $height}] $core [expr {100.0 * ($cell_area + $macro_area) / $core}]]
