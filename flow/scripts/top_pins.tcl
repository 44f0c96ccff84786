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
# Each slice has its scan pins low on its east edge, so its 16 chain ends get
# south edge pins below that edge (slice 3's in the channel mouth east of
# slice 0's). Gathered in the west strip, the ends of slices 1 and 2 ran
# 200 to 400 um along the die's south margin on M2 and M3 and broke the slew
# limit.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shaper_slice"} {
    continue
  }
  regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  if {$index == 3} {
    set from [expr {int($east) + 1}]
    set to [expr {int($east) + 11}]
  } else {
    set from [expr {int($east) - 11}]
    set to [expr {min(int($east) + 1, int($die_w) - 1)}]
  }
  set chain_ports {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {4 + 8 * $index + $chain}]
    lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region bottom:$from-$to -pin_names $chain_ports
}

# register port on the west edge, the top's own scan ports, scan controls,
# clock and reset on the south edge of the west strip, below the policy
# macros' channel
set strip_x [lindex [lsort -real [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shaper_slice"} continue
  expr {[lindex [$inst getLocation] 0] / double($dbu)}
}]] 0]
set strip_ports [list scan_en scan_mode]
for {set chain 0} {$chain < 4} {incr chain} {
  lappend strip_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region left:* -pin_names [concat [ports_with reg_] [ports_with ctl_]]
set_io_pin_constraint -region bottom:0-[expr {int($strip_x)}] \
  -pin_names [concat $strip_ports [ports_with core_]]
