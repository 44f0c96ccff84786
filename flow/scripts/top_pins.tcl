# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {int(0.6 * $die_w * $dbu) / double($dbu)}]
set notch_y [expr {int(0.5 * $die_h * $dbu) / double($dbu)}]

# Ports whose names start with the prefix, supply pins aside.
proc ports_with {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $prefix* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins of one queue manager port spread along a stretch of a notch edge,
# just outside the notch's keep-out. Pins stand 0.3 um deep, on M4 on the
# west edge and on M5 on the south edge. Each pin's centre is moved onto the
# nearest track of its layer, since the router reaches no pin off the grid
# (DRT-0421, then DRT-0206 at the end of detailed routing). On the south edge
# the grid's M5 straps end at the notch, so tracks within 0.2 um of a strap
# are skipped: a pin there was shorted to the strap.
set ::strap_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box yMax] >= round(($notch_y - 1.0) * $dbu) && [$box xMax] > round($notch_x * $dbu)} {
        lappend ::strap_boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc on_track {layer_name position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$layer_name eq "M4"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set clearance [expr {round(0.2 * $dbu)}]
  set target [expr {round($position * $dbu)}]
  set best ""
  foreach track $tracks {
    if {$layer_name eq "M5"} {
      set blocked 0
      foreach strap $::strap_boxes {
        if {$track > [lindex $strap 0] - $clearance && $track < [lindex $strap 1] + $clearance} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

proc place_along {names edge from to} {
  upvar notch_x notch_x notch_y notch_y
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "west"} {
      set y [on_track M4 $position]
      place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - 0.15}] $y] -pin_size {0.3 0.024}
    } else {
      set x [on_track M5 $position]
      place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - 0.15}]] -pin_size {0.024 0.3}
    }
    set position [expr {$position + $step}]
  }
}

# queue manager ports
# qm0 and qm3 (slices 0 and 3, west of the notch) on the notch's west edge,
# qm0 below qm3. qm1 and qm2 (slices 1 and 2, under the notch) on its south
# edge, qm1 to the west.
set west_mid [expr {($notch_y + $die_h) / 2}]
set south_mid [expr {($notch_x + $die_w) / 2}]
place_along [ports_with qm0_] west [expr {$notch_y + 2}] [expr {$west_mid - 1}]
place_along [ports_with qm3_] west [expr {$west_mid + 1}] [expr {$die_h - 2}]
place_along [ports_with qm1_] south [expr {$notch_x + 2}] [expr {$south_mid - 1}]
place_along [ports_with qm2_] south [expr {$south_mid + 1}] [expr {$die_w - 2}]

# slices' scan chain ends
# Each slice has its scan pins at the south end of its east edge. Slices 0
# and 3 put their chain ends into the mouth of the channel east of slice 0,
# slice 0 in its west half, and slice 1 into the mouth east of it, so the
# port buffers sit in the channel's rows beside the slice pin. Slice 2 ends
# at the die's east margin and has no channel there. Its chain ends go on
# the south edge under its east end, where the margin keeps a row for
# their port and hold buffers (top_pdn.tcl).
set slice_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shaper_slice"} {
    continue
  }
  regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slice_boxes $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}
set channel $::env(TOP_CHANNEL)

proc chain_ports {index direction} {
  set ports {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend ports "scan_$direction\[[expr {4 + 8 * $index + $chain}]\]"
  }
  return $ports
}

foreach index {0 1 3} {
  set east [lindex [dict get $slice_boxes $index] 2]
  set ports [concat [chain_ports $index in] [chain_ports $index out]]
  switch $index {
    0 {set from [expr {$east + 0.5}]; set to [expr {$east + $channel / 2.0}]}
    1 {set from [expr {$east + 0.5}]; set to [expr {$east + $channel - 0.5}]}
    3 {set from [expr {$east + $channel / 2.0}]; set to [expr {$east + $channel - 0.5}]}
  }
  set_io_pin_constraint -region bottom:$from-$to -pin_names $ports
}

set slice_ux [lindex [dict get $slice_boxes 2] 2]
set_io_pin_constraint -region bottom:[expr {$slice_ux - 12}]-$slice_ux \
  -pin_names [concat [chain_ports 2 in] [chain_ports 2 out]]

# register port on the west edge, the top's own scan ports, clock and reset
# on the south edge of the west strip, below the policy macros' channel, and
# the scan controls in the mouth of the channel west of slice 0
set strip_x [lindex [dict get $slice_boxes 0] 0]
set strip_ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend strip_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region left:* -pin_names [concat [ports_with reg_] [ports_with ctl_]]
set_io_pin_constraint -region bottom:0-[expr {int($strip_x - $channel)}] \
  -pin_names [concat $strip_ports [ports_with core_]]
set_io_pin_constraint -region bottom:[expr {$strip_x - $channel + 1}]-[expr {$strip_x - 1}] \
  -pin_names {scan_en scan_mode}

# scan control buffers
# scan_en and scan_mode reach the slices through the channels and the
# corridors: up the channel west of slice 0, east between slices 0 and 3 and
# above slices 1 and 2, and down each channel to the slice pin. Left to
# repair, the nets ran along the slices' south edges, where the only rows
# are 200 um apart in the channel mouths. The buffers are fixed in place.
# Marked dont_touch, they stopped repair with RSZ-3006 on their nets.
set ::scan_buffer BUFx6f_ASAP7_75t_L

# Puts a cell on a free site of the row under the point, moving east past
# fixed cells.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set site_x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    while {$site_x + $width <= [$box xMax]} {
      set free 1
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] in {PLACED NONE UNPLACED} || $other eq $inst} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $site_x + $width && [$other_box xMax] > $site_x
            && [$other_box yMin] < [$box yMin] + $height && [$other_box yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $site_x [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
      incr site_x $site
    }
  }
  utl::error FLW 933 "no free row site for [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# A buffer at the point that drives the given pins from the given net;
# returns its output net.
proc scan_buffer {name net x y pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach pin $pins {
    $pin connect $output
  }
  place_on_row $buffer $x $y
  return $output
}

set corridor_y [expr {[lindex [dict get $slice_boxes 0] 3] + $channel / 2.0}]
set west_x [expr {$strip_x - $channel / 2.0}]
set channel_0_x [expr {[lindex [dict get $slice_boxes 0] 2] + $channel / 2.0}]
set channel_1_x [expr {[lindex [dict get $slice_boxes 1] 2] + $channel / 2.0}]
set east_x [expr {$slice_ux - 4.0}]

# A buffer halfway along each 200 um leg of the corridor, since a BUFx6f
# driving a whole leg read 285 ps of slew at placement.
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  set slice_pins [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {g_slice\\?\[([0-9]+)\\?\]\.u_slice$} $name -> index]} {
      dict set slice_pins $index $iterm
    }
  }
  if {[dict size $slice_pins] != 4} {
    utl::error FLW 932 "$port reaches [dict size $slice_pins] slices, expected 4"
  }
  set leg [scan_buffer ${port}_west $net $west_x $corridor_y {}]
  set leg [scan_buffer ${port}_leg0 $leg [expr {($west_x + $channel_0_x) / 2}] $corridor_y {}]
  set leg [scan_buffer ${port}_channel0 $leg $channel_0_x $corridor_y \
    [list [dict get $slice_pins 0] [dict get $slice_pins 3]]]
  set leg [scan_buffer ${port}_leg1 $leg [expr {($channel_0_x + $channel_1_x) / 2}] $corridor_y {}]
  set leg [scan_buffer ${port}_channel1 $leg $channel_1_x $corridor_y [list [dict get $slice_pins 1]]]
  set leg [scan_buffer ${port}_leg2 $leg [expr {($channel_1_x + $east_x) / 2}] $corridor_y {}]
  scan_buffer ${port}_east $leg $east_x $corridor_y [list [dict get $slice_pins 2]]
}
