# Top macro placement: slices, policy macros and the notch keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)

# Instances of one master, in name order, so that slice i is qm port i.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# place_macro moves a macro up onto the 0.048 um track grid, so positions
# are rounded down to it first: channels then stay within their width.
proc place_fixed {inst x y orientation} {
  set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# slices
# Slices 0, 1 and 2 along the south from west to east, slice 3 above slice
# 0, all R0 from one abstract, one channel apart. Macros stand on the margin,
# since the core reaches into it.
set slices [macros_of shaper_slice]
if {[llength $slices] != 4} {
  utl::error FLW 960 "Top: [llength $slices] slices, expected 4"
}
set slice [lindex $slices 0]
set slice_w [expr {[[$slice getMaster] getWidth] / double($dbu)}]
set slice_h [expr {[[$slice getMaster] getHeight] / double($dbu)}]
set slice_x [expr {$core_ux - 3 * $slice_w - 2 * $channel}]
set x $slice_x
foreach inst [lrange $slices 0 2] {
  place_fixed $inst $x $margin R0
  set x [expr {[[$inst getBBox] xMax] / double($dbu) + $channel}]
}
set slice_0 [lindex $slices 0]
place_fixed [lindex $slices 3] [expr {[[$slice_0 getBBox] xMin] / double($dbu)}] \
  [expr {[[$slice_0 getBBox] yMax] / double($dbu) + $channel}] R0

# policy macros
# Upright in facing pairs at the foot of the west strip, pins (M4, on the
# master's west side) facing an 8 um channel. The strip above them holds the
# register port, bridge, register block and rate engine.
set policy [macros_of fakeram7_2048x39]
set policy_w [expr {[[[lindex $policy 0] getMaster] getWidth] / double($dbu)}]
set x $core_lx
foreach {west east} $policy {
  place_fixed $west $x $margin MY
  set x [expr {$x + $policy_w + 8.0}]
  if {$east ne ""} {
    place_fixed $east $x $margin R0
    set x [expr {$x + $policy_w + 4.0}]
  }
}

# notch
# The north-east corner (x > 60%, y > 50% of the die) belongs to the queue
# manager: no rows, no placement and no wires of any layer there.
set notch_x [expr {int(0.6 * $die_w * $dbu)}]
set notch_y [expr {int(0.5 * $die_h * $dbu)}]
set die_ux [$die xMax]
set die_uy [$die yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($notch_x - $row_x) / $site_w}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_w
  }
}
odb::dbBlockage_create $block $notch_x $notch_y $die_ux $die_uy
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_ux $die_uy
  }
}
