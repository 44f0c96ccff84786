# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Instances of one master, in name order so that banks keep their numbers.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# A facing pair: the west bank mirrored so that both pin edges (M4, on the
# master's west side) face the channel between them.
proc place_pair {pair x y channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $pair west east
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  if {$east eq ""} {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
  } else {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  }
  foreach inst $pair {
    $inst setPlacementStatus LOCKED
  }
}

proc pairs_of {insts} {
  set pairs {}
  for {set i 0} {$i < [llength $insts]} {incr i 2} {
    lappend pairs [lrange $insts $i [expr {$i + 1}]]
  }
  return $pairs
}

# Pin channel wide enough for 139 pins a bank plus a few hold buffers on
# each SRAM input, back-to-back gap with no rows, and a keep-out from the
# north and east pin edges.
set channel 8.0
set gap 3.0
set pin_keepout 8.0

# The pairs stacked on the west edge share one pin channel. With 3 um
# between them, half the read data of the middle pair went round the stack
# at global route (up to 2.7 times its length). The stack gets 8 um rows
# between its pairs, through which those nets leave eastwards.
set stack_gap 8.0

# session banks
# Facing pairs in an L from the south-west corner: half of them (more if
# the west edge is short) east along the south edge, the rest north along
# the west edge, so that the banks stay within reach of the event logic and
# the pin edges stay free.
set session [pairs_of [macros_of fakeram_256x64]]
set bank [lindex [macros_of fakeram_256x64] 0]
set bank_w [expr {[[$bank getMaster] getWidth] / double($dbu)}]
set bank_h [expr {[[$bank getMaster] getHeight] / double($dbu)}]
set pair_w [expr {2 * $bank_w + $channel}]
set west_room [expr {int(($core_uy - $core_ly - $pin_keepout + $stack_gap) / ($bank_h + $stack_gap))}]
set south [expr {max(([llength $session] + 1) / 2, [llength $session] + 1 - $west_room)}]
set west [expr {[llength $session] - $south + 1}]
set places {}
for {set i 0} {$i < $south} {incr i} {
  lappend places [list [expr {$core_lx + $i * ($pair_w + $gap)}] $core_ly]
}
for {set i 1} {$i < $west} {incr i} {
  lappend places [list $core_lx [expr {$core_ly + $i * ($bank_h + $stack_gap)}]]
}
set south_end [expr {$core_lx + $south * ($pair_w + $gap)}]
set west_end [expr {$core_ly + $west * ($bank_h + $stack_gap) - $stack_gap}]
if {$south_end > $core_ux - $pin_keepout || $west_end > $core_uy - $pin_keepout} {
  utl::error FLW 910 "Slice outline too small for [llength $session] session bank pairs"
}
foreach pair $session place $places {
  place_pair $pair {*}$place $channel
}

# slot banks
# Side by side in the north-east corner, under the pin keep-out, where the
# bitmap search and the grant register sit.
set slot [pairs_of [macros_of fakeram7_256x32]]
set slot_bank [lindex [macros_of fakeram7_256x32] 0]
set slot_w [expr {[[$slot_bank getMaster] getWidth] / double($dbu)}]
set slot_h [expr {[[$slot_bank getMaster] getHeight] / double($dbu)}]
set x [expr {$core_ux - $pin_keepout}]
set y [expr {$core_uy - $pin_keepout - $slot_h}]
foreach pair [lreverse $slot] {
  set x [expr {$x - [llength $pair] * $slot_w - ([llength $pair] - 1) * $channel}]
  place_pair $pair $x $y $channel
  set x [expr {$x - $gap}]
}
