# Top outline, fixed and checked against the slice abstract; sets DIE_AREA and CORE_AREA


proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "Top outline: no master $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size shaper_slice] slice_w slice_h
lassign [master_size fakeram7_2048x39] policy_w policy_h
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)

# west strip
# Two facing pairs of policy macros, upright, with an 8 um pin channel in
# each pair and 4 um between the pairs, then a channel to slice 0.
set strip [expr {2 * (2 * $policy_w + 8.0) + 4.0 + $channel}]

# outline
# Across: strip, three slices and two channels. Up: the corridor between
# slices 1 and 2 and the notch (y > H/2) must hold the qm_port registers of
# those slices (20 um), and slice 3 must fit above slice 0. The rectangle is
# twice as wide as tall, so the larger of the two needs sets it.
set corridor 20.0
set width [expr {2 * $margin + $strip + 3 * $slice_w + 2 * $channel}]
set height [expr {max($width / 2.0, 2 * ($margin + $slice_h + $corridor), 2 * $margin + 2 * $slice_h + $channel)}]

# The outline is frozen. The derivation above only has to fit inside it.
set needed_w $width
set needed_h $height
lassign $::env(TOP_DIE) width height
if {$needed_w > $width || $needed_h > $height} {
  utl::error FLW 951 [format "Top outline: %.3f x %.3f um needed, frozen at %.3f x %.3f" \
    $needed_w $needed_h $width $height]
}
set strip [expr {$width - 2 * $margin - 3 * $slice_w - 2 * $channel}]

# core
# The core reaches down to one row above the die's south edge, so that the
# margin below the slices holds one row. top_pdn.tcl keeps only its corner
# under slice 2's chain-end pins. The core stops a row short of the edge
# because the rail at the foot of a row on the edge would stand half outside
# the die.
set row_height ""
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [expr {[$site getHeight] / double([$lib getDbUnitsPerMicron])}]
  }
}
if {$row_height eq "" || abs($margin / $row_height - round($margin / $row_height)) > 1e-6} {
  utl::error FLW 952 "Top outline: margin $margin um is not a whole number of rows"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $row_height \
  [expr {$width - $margin}] [expr {$height - $margin}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

puts [format "Top outline: slice %.3f x %.3f um, west strip %.3f um, channels %.1f um" \
  $slice_w $slice_h $strip $channel]
puts [format "Top outline: die %.3f x %.3f um, notch x > %.3f, y > %.3f" \
  $width $height [expr {0.6 * $width}] [expr {0.5 * $height}]]
