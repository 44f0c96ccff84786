# link_port cells held beside each slice's up_* pins for global placement

# Each link_port drives its slice's up_data and up_valid from its head
# register and takes up_ready, but half its nets run across the die to
# link_send, and the placer left two of them about 100 um from their slice.
# Its cells are moved here onto free sites of a box over the rows beside the
# slice's up_* pins and fixed there for global placement, which places the
# rest of the die around them. top_link_release.tcl frees them for repair
# and legalization, which move them only locally. The placer's own regions
# cannot serve: it counts every placement blockage of the die, the notch
# too, against each region and diverges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set pad [expr {round(1.0 * $dbu)}]
# The box is twice the cells' area, which leaves room for the buffers and
# larger cells that repair brings.
set fill 0.5

source $::env(FLOW_SCRIPTS)/top_link_cells.tcl

# Places the cells along one row of a box, each at its target x or, when
# the row is taken there, at the next free site, stepping over the row's
# fixed cells. ITEMS holds {inst target} pairs in target order.
proc place_row {items y orient fixed lx ux index} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x $lx
  foreach item $items {
    lassign $item inst target
    set width [[$inst getMaster] getWidth]
    set x [expr {max($x, $lx + ($target - $lx) / $site_width * $site_width)}]
    foreach span $fixed {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [lindex $span 1]
      }
    }
    if {$x + $width > $ux} {
      utl::error FLW 964 "link_port of slice $index: row [expr {$y / double([$block getDbUnitsPerMicron])}] of its box overflows"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}

proc fixed_in {fixed y} {
  return [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
}

for {set index 0} {$index < 4} {incr index} {
  set slice [$block findInst "g_slice\\\[$index\\\].u_slice"]
  set cells [link_port_cells $index]
  if {[llength $cells] < 100} {
    utl::error FLW 961 "link_port of slice $index: only [llength $cells] cells found"
  }
  set members [dict create]
  foreach inst $cells {
    dict set members [$inst getName] $inst
  }

  # pin drivers
  # The slice's up_* inputs carry 14 to 21 fF of the slice's own wire, which
  # an INVx1 drove at 325 to 345 ps at SS on the global route's estimate from
  # 10 to 40 um away. The cells that drive them are made x2 here, and they
  # stand in the box's first row over their own pins.
  set drivers {}
  set pin_xs {}
  foreach iterm [$slice getITerms] {
    if {![string match up_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_xs [$box xMin] [$box xMax]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [dict exists $members [$inst getName]]} {
        if {[regexp {^(INV|BUF)x1_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind vt]} {
          $inst swapMaster [[ord::get_db] findMaster ${kind}x2_$vt]
        }
        lappend drivers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set pin_xs [lsort -integer $pin_xs]

  set area 0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }

  # box
  # As wide as the up_* pins and a micron, from the first row above the
  # slice, as many rows deep as the cells need at the fill above and one
  # more for the pin drivers.
  set lx [expr {([lindex $pin_xs 0] - $pad) / $site_width * $site_width}]
  set ux [expr {([lindex $pin_xs end] + $pad + $site_width - 1) / $site_width * $site_width}]
  set ly ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [[$slice getBBox] yMax] && [$box xMin] <= $lx && [$box xMax] >= $ux
        && ($ly eq "" || [$box yMin] < $ly)} {
      set ly [$box yMin]
    }
  }
  set rows [expr {int(ceil($area / $fill / ($ux - $lx) / $row_height)) + 1}]
  set uy [expr {$ly + $rows * $row_height}]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ly && [$box yMin] < $uy && [$box xMin] <= $lx && [$box xMax] >= $ux} {
      dict set orients [$box yMin] [$row getOrient]
    }
  }
  if {[dict size $orients] != $rows} {
    utl::error FLW 963 "link_port of slice $index: [dict size $orients] of the $rows rows of its box are whole"
  }
  set fixed [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] >= $ly && [$box yMin] < $uy
        && [$box xMax] > $lx && [$box xMin] < $ux} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $fixed {
    dict set fixed $y [lsort -integer -index 0 $spans]
  }
  place_row [lsort -integer -index 1 $drivers] $ly [dict get $orients $ly] [fixed_in $fixed $ly] $lx $ux $index

  # order
  # The other cells keep the order that placement without pins gave them.
  # They are dealt to the remaining rows by height, an equal width to each,
  # and spread along each row by x with even gaps.
  set placed [dict create]
  foreach item $drivers {
    dict set placed [[lindex $item 0] getName] 1
  }
  set by_y {}
  foreach inst $cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend by_y [list $inst [expr {[$box yMin] + [$box yMax]}] [expr {[$box xMin] + [$box xMax]}]]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set total 0
  foreach item $by_y {
    incr total [[[lindex $item 0] getMaster] getWidth]
  }
  set shares [dict create]
  set dealt 0
  foreach item $by_y {
    dict lappend shares [expr {1 + min(int(double($dealt) * ($rows - 1) / $total), $rows - 2)}] $item
    incr dealt [[[lindex $item 0] getMaster] getWidth]
  }
  dict for {row share} $shares {
    set y [expr {$ly + $row * $row_height}]
    set share [lsort -integer -index 2 $share]
    set used 0
    foreach item $share {
      incr used [[[lindex $item 0] getMaster] getWidth]
    }
    # A cell that would overlap a fixed cell steps past it, which costs at
    # most that cell and the widest of the row.
    set widest [tcl::mathfunc::max {*}[lmap item $share {[[lindex $item 0] getMaster] getWidth}]]
    foreach span [fixed_in $fixed $y] {
      incr used [expr {[lindex $span 1] - [lindex $span 0] + $widest}]
    }
    set gap [expr {max($ux - $lx - $used, 0) / ([llength $share] + 1)}]
    set target [expr {$lx + $gap}]
    set items {}
    foreach item $share {
      lappend items [list [lindex $item 0] $target]
      set target [expr {$target + [[[lindex $item 0] getMaster] getWidth] + $gap}]
    }
    place_row $items $y [dict get $orients $y] [fixed_in $fixed $y] $lx $ux $index
  }

  utl::info FLW 962 [format "link_port of slice %d: %d cells, %.1f um2, held in %.2f %.2f %.2f %.2f (%d rows)" \
    $index [llength $cells] [expr {$area / $dbu / $dbu}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
    [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}] $rows]
}
