# SRAM clock pins onto the register tree, then timing repair with the
# port budgets measured on the built tree

set block [ord::get_db_block]

# register leaf nets of the tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}

# clock port at the root of a tree net, through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}
set leaf_roots [lmap net $leaves {clock_root $net}]

# A pin goes onto the nearest leaf of its own clock. Taken from any clock, a
# policy SRAM in the west strip landed on a ctl_clk leaf.
set buffers 0
foreach pin $::sram_clock_pins port $::sram_clock_ports {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves root $leaf_roots {
    if {$root ne $port} {
      continue
    }
    set box [$net getTermBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $net
      set best_distance [expr {$dx + $dy}]
    }
  }

  if {$best eq ""} {
    utl::error FLW 973 "no $port leaf for SRAM clock [[$pin getInst] getName]/clk"
  }

  # Each SRAM gets its own copy of the leaf buffer, fed from the leaf's
  # input net and placed by the SRAM pin. Hung on the leaf net itself, the
  # pin and its wire made that leaf's flops up to 40 ps later than their
  # neighbours on the top.
  set driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set feed ""
  if {$driver ne ""} {
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] == 1} {
      set feed [[lindex $inputs 0] getNet]
    }
  }
  if {$feed eq ""} {
    $pin connect $best
    continue
  }
  set name sram_clkbuf_$buffers
  incr buffers
  set master [$driver getMaster]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
}
global_connect
utl::info FLW 971 "[llength $::sram_clock_pins] SRAM clock pins on register leaves, $buffers of them on their own leaf buffers"

# leaf reach
# The tree builder can leave a few sparse registers on one leaf far apart.
# On one top layout a leaf buffer under the notch drove three registers
# spread over 130 um, and the farthest read 59 ps of clock slew against the
# 60 ps limit. Where a leaf's farthest register lies more than
# CLOCK_LEAF_REACH um from its buffer, the registers are grouped by place
# and every group out of that reach gets a copy of the leaf buffer, fed from
# the leaf's input net and placed at the group's centre. The copy sits at
# the same level of the tree, so the insertion delay stays. Branch buffers
# on the leaf stay where they are.
proc leaf_reach {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  if {$driver eq ""} {
    return [list "" {} 0.0]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($units))}]
  }
  return [list $driver $sinks $reach]
}

# Sink pins in groups of at most the given span (um) in x and y, each with
# its centre in database units
proc leaf_groups {sinks span} {
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set items {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend items [list $x $y $sink]
  }
  set groups {}
  foreach item [lsort -real -index 0 $items] {
    lassign $item x y sink
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] lx ly ux uy members
      if {max($ux, $x) - min($lx, $x) <= $limit && max($uy, $y) - min($ly, $y) <= $limit} {
        lset groups $index [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] \
          [expr {max($ux, $x)}] [expr {max($uy, $y)}] [concat $members [list $sink]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $sink]]
    }
  }
  return [lmap group $groups {
    lassign $group lx ly ux uy members
    list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}] $members
  }]
}

if {[info exists ::env(CLOCK_LEAF_REACH)]} {
  set units [$block getDbUnitsPerMicron]
  set split_leaves 0
  set leaf_copies 0
  foreach net $leaves {
    lassign [leaf_reach $net] driver sinks reach
    if {$driver eq "" || $reach <= $::env(CLOCK_LEAF_REACH)} {
      continue
    }
    set buffer [$driver getInst]
    set inputs [lmap iterm [$buffer getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {![string match BUF* [[$buffer getMaster] getName]] || [llength $inputs] != 1} {
      utl::error FLW 967 "leaf [$net getName] reaches $reach um and has no single-input buffer to copy"
    }
    set feed [[lindex $inputs 0] getNet]

    # groups by place: those within reach stay, the others get copies
    lassign [$driver getAvgXY] found driver_x driver_y
    set bound [expr {$::env(CLOCK_LEAF_REACH) * $units}]
    set near {}
    set far {}
    foreach group [leaf_groups $sinks [expr {$::env(CLOCK_LEAF_REACH) / 2.0}]] {
      lassign $group x y members
      set distance 0
      foreach member $members {
        lassign [$member getAvgXY] found member_x member_y
        set distance [expr {max($distance, abs($member_x - $driver_x) + abs($member_y - $driver_y))}]
      }
      if {$distance <= $bound} {
        lappend near $group
      } else {
        lappend far [list $distance {*}$group]
      }
    }

    # with no group in reach, the buffer moves to the nearest
    set far [lsort -real -index 0 $far]
    if {[llength $near] == 0} {
      lassign [lindex $far 0] distance x y members
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      set far [lrange $far 1 end]
    }

    foreach group $far {
      lassign $group distance x y members
      set name leaf_copy_$leaf_copies
      incr leaf_copies
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      foreach member $members {
        $member connect $copy_net
      }
      lappend leaves $copy_net
    }
    incr split_leaves
  }
  global_connect

  set worst 0.0
  set worst_net ""
  foreach net $leaves {
    set reach [lindex [leaf_reach $net] 2]
    if {$reach > $worst} {
      set worst $reach
      set worst_net [$net getName]
    }
  }
  utl::info FLW 968 [format "%d leaves split with %d buffer copies; farthest register %.1f um from its leaf buffer (%s)" \
    $split_leaves $leaf_copies $worst $worst_net]
}

# An SRAM clock latency set before the tree would override the built one.
unset_clock_latency [get_pins -of_objects [get_cells -filter {ref_name =~ fakeram*}] -filter {lib_pin_name == clk}]

# Port budgets count from the mean clock arrival, known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
estimate_parasitics -placement

if {[info exists ::env(PORT_SKEW_BUFFER)]} {
  source $::env(FLOW_SCRIPTS)/top_port_skew.tcl
  estimate_parasitics -placement
}

# late clock for the length scaler's operand register
# A session bank's read reaches scaler.operand_length through the profile
# lookup and the overhead add, while the register's own paths into the
# multiply kept about 70 ps at sign-off. Its clock pins move behind two
# buffers on each of their leaves. The tree builder ignores clock latency
# set on pins, so the buffers go in here.
if {$::env(DESIGN_NAME) eq "shaper_slice"} {
  set late_pins [get_pins -quiet {scaler.operand_length*/CLK}]
  if {[llength $late_pins] != 15} {
    utl::error FLW 975 "[llength $late_pins] scaler.operand_length clock pins, 15 expected"
  }
  set late_leaves [dict create]
  foreach pin $late_pins {
    dict lappend late_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set late_buffers 0
  dict for {leaf pins} $late_leaves {
    foreach stage {0 1} {
      set name late_clkbuf_$late_buffers
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name $name -net_name ${name}_net
      incr late_buffers
    }
  }
  foreach net [$block getNets] {
    if {[string match late_clkbuf_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 976 "[llength $late_pins] operand register clock pins behind $late_buffers buffers on [dict size $late_leaves] leaves"
  estimate_parasitics -placement
}

# Setup repair is bounded like the placement repair, since the netlist is
# still far from closure. Hold is repaired in full: the SRAM inputs and the
# scan shift paths need it at every corner.
repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/stage_report.tcl
