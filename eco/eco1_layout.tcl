# ECO 1, the policy table clear, on the released top's routed database
#
# The cells of the change, synthesized alone from eco/eco1_delta.sv with the
# flow's settings (eco/delta_cells.py lists them), are added to the released
# 6_final.odb and connected by query to the nets that eco/eco1_ports.tcl
# names. The new flops take their scan twins, as scan_swap.tcl gives the
# released flops, and join the scan chain of the nearest core_clk flop. The
# new cells are legalized with every released cell locked, and the nets that
# the change touches are routed again on the stored global route. The
# session writes the routed database, eco1_routed.odb, and a snapshot of the
# released layout for the finish session (eco/eco1_finish.tcl), which fills
# the rows, checks the wires and writes the results.
#
# Guards stop the stage on a port that no row names or that finds no net,
# a cone or macro query that finds no pin, a released cell that moved or
# changed, and routing violations left after the reroute.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_patches.tcl
load_design eco1_start.odb eco1_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO1_CELLS)
source $::env(ECO1_PORTS)
set report_dir $::env(REPORTS_DIR)
set start_time [clock seconds]
proc elapsed {label} {
  utl::info FLW 2100 "ECO 1 $label: [expr {[clock seconds] - $::start_time}] s"
}

# names: odb keeps the brackets of a bus bit escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 2101 "ECO 1: no net $name"
  }
  return $net
}
# the one flop whose name is PREFIX and a synthesis suffix
set flop_names [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0 && [$inst findITerm CLK] ne "NULL"} {
    dict lappend flop_names [string range $name 0 [expr {$cut - 1}]] $inst
  }
}
proc find_flop {prefix} {
  if {![dict exists $::flop_names $prefix] || [llength [dict get $::flop_names $prefix]] != 1} {
    utl::error FLW 2102 "ECO 1: not one flop named $prefix"
  }
  return [lindex [dict get $::flop_names $prefix] 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 2103 "ECO 1: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# snapshot of the released layout
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set wires_before [wire_entries $block]
set patches_before [wire_patches $block]
set cells_before [cell_places $block]
if {![grt::have_routes]} {
  utl::error FLW 2104 "ECO 1: the released database holds no global route"
}
# The incremental global route starts ahead of every edit, so that it sees
# each new net, pin and cell. Started only ahead of the route, it took the
# nets made before it for routed ones: none of the change's 174 new nets got
# a guide or a wire, and the detailed route still ended with no violation.
global_route -start_incremental
elapsed loaded

# buffered copies of a released net
proc buffer_tree {root} {
  set nets [list $root]
  set seen [dict create [$root getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst] || [info exists ::is_new] && [dict exists $::is_new [$inst getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        set net [$out getNet]
        if {[$out isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend nets $net
        }
      }
    }
  }
  return $nets
}
# The input pins, in the part of a D pin's fan-in cone that feeds nothing
# else, whose nets are in SOURCES
proc cone_pins {iterm sources} {
  set found {}
  set net [$iterm getNet]
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
    return {}
  }
  foreach input [$inst getITerms] {
    set in_net [$input getNet]
    if {![$input isInputSignal] || $in_net eq "NULL" || [$in_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $sources [$in_net getName]]} {
      lappend found $input
    } else {
      set found [concat $found [cone_pins $input $sources]]
    }
  }
  return $found
}
# ---------------------------------------------------------------- ports
set port_direction [dict create]
foreach {port direction} $delta_ports {
  dict set port_direction $port $direction
}
set port_net [dict create]
set late_ports [dict create]
set touched [dict create]
set moved_pins {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc new_port {old} {
  return [regsub {_old(\[|$)} $old {_new\1}]
}

# The loads of NET that lead only to policy macro pins, through buffers
proc macro_side {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [string match "*u_policy_table.g_macro*" [$inst getName]]
  }
  if {![is_buffer $inst]} {
    return 0
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} {
      continue
    }
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![macro_side $load]} {
        return 0
      }
    }
  }
  return 1
}

# The loads in NET's buffer tree that lead only to policy macro pins: a
# load that does is taken whole, and a buffer whose output also reaches
# other logic is looked through. On a top built by the flow of 74e52a3 the
# hold repair put one buffer on an address bit whose output net fed both
# the macros' buffers and the register block's read-back logic.
proc macro_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[macro_side $iterm]} {
      lappend loads $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK" || ![is_buffer $inst]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] == 0} {
        lappend loads {*}[macro_loads [$out getNet]]
      }
    }
  }
  return $loads
}

foreach {port kind argument} $eco1_ports {
  if {![dict exists $port_direction $port]} {
    utl::error FLW 2105 "ECO 1: $port is no port of the change"
  }
  switch $kind {
    clock {
      dict set late_ports $port clock
    }
    net {
      dict set port_net $port [find_net $argument]
    }
    qn {
      dict set port_net $port [pin_net [find_flop $argument] QN]
    }
    d {
      set flop [find_flop $argument]
      set old [pin_net $flop D]
      set new [odb::dbNet_create $block [escaped "eco1.[new_port $port]"]]
      [$flop findITerm D] connect $new
      lappend moved_pins "[$flop getName]/D"
      dict set port_net $port $old
      dict set port_net [new_port $port] $new
      touch $old
      touch $new
    }
    cone {
      lassign $argument flop_name source_name
      set flop [find_flop $flop_name]
      set source [pin_net [find_flop $source_name] QN]
      set source_nets [dict create]
      foreach net [buffer_tree $source] {
        dict set source_nets [$net getName] 1
      }
      set found [cone_pins [$flop findITerm D] $source_nets]
      if {[llength $found] != 1} {
        utl::error FLW 2124 "ECO 1: [llength $found] pins of ${flop_name}'s own D cone read $source_name, one expected"
      }
      set pin [lindex $found 0]
      set old [$pin getNet]
      set new [odb::dbNet_create $block [escaped "eco1.[new_port $port]"]]
      $pin connect $new
      lappend moved_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      dict set port_net $port $old
      dict set port_net [new_port $port] $new
      touch $old
      touch $new
    }
    driven {
      set old [find_net $argument]
      set new [odb::dbNet_create $block [escaped "eco1.[new_port $port]"]]
      set moved 0
      foreach iterm [macro_loads $old] {
        touch [$iterm getNet]
        $iterm connect $new
        lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr moved
      }
      if {$moved == 0} {
        utl::error FLW 2106 "ECO 1: no load of $argument leads to a policy macro"
      }
      dict set port_net $port $old
      dict set port_net [new_port $port] $new
      touch $old
      touch $new
    }
    default {
      utl::error FLW 2107 "ECO 1: unknown port kind $kind"
    }
  }
}
dict for {port direction} $port_direction {
  if {![dict exists $port_net $port] && ![dict exists $late_ports $port]} {
    utl::error FLW 2105 "ECO 1: no net found for port $port"
  }
}
utl::info FLW 2108 "ECO 1: [dict size $port_direction] port bits found, [llength $moved_pins] released pins moved to new nets"

# ---------------------------------------------------------------- cells
set scan_enable [[$block findBTerm scan_en] getNet]
set cell_net [dict create]
proc delta_net {name} {
  if {[dict exists $::port_net $name]} {
    return [dict get $::port_net $name]
  }
  if {![dict exists $::cell_net $name]} {
    set net [odb::dbNet_create [ord::get_db_block] [escaped "eco1.$name"]]
    $net setSigType SIGNAL
    dict set ::cell_net $name $net
  }
  return [dict get $::cell_net $name]
}
proc cell_name {name} {
  dict for {register rtl} $::eco1_registers {
    if {[string match "${register}\$*" $name] || [string match "${register}\\\[*" $name]} {
      return "$rtl[string range $name [string length $register] end]"
    }
  }
  return "eco1.$name"
}
set new_cells {}
set new_flops {}
set clock_pins {}
foreach {name master_name pins} $delta_cells {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 2109 "ECO 1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped [cell_name $name]]]
  if {$inst eq "NULL"} {
    utl::error FLW 2109 "ECO 1: cannot create [cell_name $name]"
  }
  foreach {pin net_name} $pins {
    if {[dict exists $late_ports $net_name]} {
      lappend clock_pins [$inst findITerm $pin]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 2109 "ECO 1: $master_name has no pin $pin"
    }
    $iterm connect [delta_net $net_name]
  }
  if {[$inst findITerm SE] ne "NULL"} {
    lappend new_flops $inst
  }
  lappend new_cells $inst
}
foreach {left right} $delta_assigns {
  utl::error FLW 2110 "ECO 1: the change's netlist joins $left to $right; an assign is not handled"
}
dict for {port net} $port_net {
  if {[dict get $port_direction $port] eq "output"} {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      utl::error FLW 2111 "ECO 1: output $port has $drivers drivers"
    }
  }
}
elapsed connected

# ---------------------------------------------------------------- place
# Each new cell starts at the mean of the released pins on its nets (a
# released net's driver, or the loads of a net the change drives), then of
# its new neighbours, and is then legalized with every released cell
# locked. Clock, scan enable and reset nets, which span the die, are left
# out of the mean, and every start point is held inside eco1_region
# (eco/eco1_ports.tcl).
set wide_nets [list [$scan_enable getName]]
foreach port [dict keys $port_net] {
  if {$port in {core_rst}} {
    lappend wide_nets [[dict get $port_net $port] getName]
  }
}
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
  set points {}
  set others {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$net getName] in $wide_nets} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend others $other_inst
      } elseif {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend points [$other getAvgXY]
      }
    }
  }
  set xy {}
  foreach point $points {
    lassign $point ok x y
    if {$ok} {
      lappend xy [list $x $y]
    }
  }
  dict set anchors [$inst getName] $xy
  dict set neighbours [$inst getName] $others
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach inst $new_cells {
  set xy [dict get $anchors [$inst getName]]
  if {[llength $xy] == 0} {
    dict set position [$inst getName] $centre
  } else {
    set sx 0
    set sy 0
    foreach p $xy {
      set sx [expr {$sx + [lindex $p 0]}]
      set sy [expr {$sy + [lindex $p 1]}]
    }
    dict set position [$inst getName] [list [expr {$sx / [llength $xy]}] [expr {$sy / [llength $xy]}]]
  }
}
lassign $eco1_region region_x1 region_y1 region_x2 region_y2
proc clamp {point} {
  lassign $point x y
  set x [expr {min(max($x, $::region_x1 * $::dbu), $::region_x2 * $::dbu)}]
  set y [expr {min(max($y, $::region_y1 * $::dbu), $::region_y2 * $::dbu)}]
  return [list $x $y]
}
dict for {name point} $position {
  dict set position $name [clamp $point]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set points [dict get $anchors [$inst getName]]
    foreach other [dict get $neighbours [$inst getName]] {
      lappend points [dict get $position [$other getName]]
    }
    if {[llength $points] == 0} {
      dict set next [$inst getName] [dict get $position [$inst getName]]
      continue
    }
    set sx 0
    set sy 0
    foreach p $points {
      set sx [expr {$sx + [lindex $p 0]}]
      set sy [expr {$sy + [lindex $p 1]}]
    }
    dict set next [$inst getName] [clamp [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]]
  }
  set position $next
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  set displacement [expr {max($displacement, abs($nx - $x) + abs($ny - $y))}]
}
utl::info FLW 2112 "ECO 1: [llength $new_cells] new cells legalized, largest move from the start point [format %.1f [expr {$displacement / double($dbu)}]] um"
elapsed placed

# ---------------------------------------------------------------- clock and scan
# core_clk flops of the released design: the register block's and the
# policy table's
set core_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match {u_policy_table.*} [$inst getName]] || [string match {u_csr_block.*} [$inst getName]]} {
    lappend core_flops $inst
  }
}
if {[llength $core_flops] == 0} {
  utl::error FLW 2113 "ECO 1: no released core_clk scan flop found"
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set clock_leaves [dict create]
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set leaf [pin_net [nearest $inst $core_flops] CLK]
  $iterm connect $leaf
  touch $leaf
  dict set clock_leaves [$leaf getName] 1
}
# scan enable: the net on the nearest released flop's SE pin
foreach inst $new_flops {
  set se [pin_net [nearest $inst $core_flops] SE]
  [$inst findITerm SE] connect $se
  touch $se
}

# The new flops join one chain ahead of the released flop nearest to
# them, in snake order by rows.
set band [expr {int(2.7 * $dbu)}]
set items {}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend items [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {lindex $item 2}]
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set probe [lindex $order end]
set next_flop [nearest $probe $core_flops]
set chain_in [pin_net $next_flop SI]
touch $chain_in
set previous $chain_in
set scan_lines {}
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [escaped "eco1.scan_[plain [$inst getName]]"]]
    [$inst findITerm QN] connect $previous
  }
  touch $previous
  lappend scan_lines [plain [$inst getName]]
}
[$next_flop findITerm SI] connect $previous
lappend moved_pins "[$next_flop getName]/SI"
utl::info FLW 2114 "ECO 1: [llength $order] new flops enter the scan chain ahead of [plain [$next_flop getName]], after the driver of [plain [$chain_in getName]]"

# A released net that the change only reads may be buffered on its way:
# each new load takes the net of that buffer tree with a pin nearest to it,
# so that no long released net is routed again for a short branch.
proc nearest_net {iterm nets} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach other [$net getITerms] {
      if {[dict exists $::is_new [[$other getInst] getName]]} {
        continue
      }
      lassign [$other getAvgXY] ok ox oy
      if {!$ok} {
        continue
      }
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}
set branched 0
foreach {port kind argument} $eco1_ports {
  if {$kind ni {net qn}} {
    continue
  }
  set root [dict get $port_net $port]
  set tree [buffer_tree $root]
  foreach iterm [$root getITerms] {
    if {![dict exists $is_new [[$iterm getInst] getName]]} {
      continue
    }
    set net [nearest_net $iterm $tree]
    if {$net ne $root} {
      $iterm connect $net
      incr branched
    }
    touch $net
  }
}
utl::info FLW 2121 "ECO 1: $branched new loads take a buffered branch of the released net they read"

# every net on a new cell is routed again
foreach inst $new_cells {
  foreach iterm [signal_iterms $inst] {
    touch [$iterm getNet]
  }
}
elapsed "clock and scan"

set spans {}
foreach {name net} $touched {
  set box [$net getTermBBox]
  lappend spans [list [expr {([$box dx] + [$box dy]) / double($dbu)}] [plain $name] [llength [$net getITerms]]]
}
set spans [lsort -real -decreasing -index 0 $spans]
set total 0
foreach span $spans {
  set total [expr {$total + [lindex $span 0]}]
}
utl::info FLW 2122 "ECO 1: [dict size $touched] nets to route again, [format %.0f $total] um of pin box half-perimeter"
foreach span [lrange $spans 0 9] {
  puts [format "  %-60s %8.1f um %5d pins" [lindex $span 1] [lindex $span 0] [lindex $span 2]]
}
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "place"} {
  write_db $::env(RESULTS_DIR)/eco1_placed.odb
  utl::info FLW 2123 "ECO 1: stopped after placement, as ECO1_STOP asks; nothing routed"
  exit
}

# ---------------------------------------------------------------- route
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
elapsed "global route"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $report_dir/eco1_drc.rpt
file delete $drc_report
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set drc_file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
if {$violations > 0} {
  utl::error FLW 2115 "ECO 1: $violations routing violations left after the reroute"
}
# every net to route with two pins or more now has wires
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 2126 "ECO 1: [llength $unrouted] nets to route have no wires after the route, among them [lrange $unrouted 0 4]"
}
elapsed "detailed route"

# ---------------------------------------------------------------- hand-over
# The released cells must stand where they stood; the finish session
# (eco/eco1_finish.tcl) fills the rows, checks the wires and writes the
# results from the routed database and this snapshot.
set cells_after [cell_places $block]
dict for {name old} $cells_before {
  if {![dict exists $cells_after $name]} {
    utl::error FLW 2117 "ECO 1: released cell $name is gone"
  }
  if {$old ne [dict get $cells_after $name]} {
    utl::error FLW 2118 "ECO 1: released cell $name moved or changed: $old -> [dict get $cells_after $name]"
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
if {$added != [llength $new_cells]} {
  utl::error FLW 2119 "ECO 1: $added cells added, [llength $new_cells] expected"
}
set results $::env(RESULTS_DIR)
write_db $results/eco1_routed.odb
set f [open $results/eco1_snapshot.tcl w]
puts $f "# written by eco/eco1_layout.tcl with eco1_routed.odb"
puts $f [list set wires_before $wires_before]
puts $f [list set patches_before $patches_before]
puts $f [list set cells_before_count [dict size $cells_before]]
puts $f [list set touched_names [dict keys $touched]]
puts $f [list set new_cell_names [lmap inst $new_cells {$inst getName}]]
puts $f [list set moved_pins $moved_pins]
puts $f [list set clock_leaf_names [lsort [dict keys $clock_leaves]]]
puts $f [list set scan_entry [list [plain [$chain_in getName]] $scan_lines [plain [$next_flop getName]]]]
close $f
elapsed written
