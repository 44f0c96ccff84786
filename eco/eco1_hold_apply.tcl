# ECO 1, hold repair, apply session: the chosen hold buffers on a fresh load
# of the routed ECO database
#
# Each line of the change list (eco/eco1_hold.tcl) puts one buffer on a net
# of the change, in front of the loads it names, as the flow's split lines
# do (flow/scripts/eco_apply.tcl, whose split needs two loads or more). The
# buffers are legalized with every other cell locked, their nets are routed
# again on the stored global route, and the session writes eco1_hold.odb
# with a snapshot for the finish session. It extracts nothing, so the
# routed wires keep their end-cap patches. Guards stop it on an unparsed
# line, a net or pin that is not there, a buffer on a released net, a cell
# that moved, and routing violations left by the reroute.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_routed.odb eco1_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
source $results/eco1_snapshot.tcl

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set cells_before [cell_places $block]

set change_file $results/5_4_eco_changes_$::env(ECO_ROUND).txt
set f [open $change_file]
set splits {}
while {[gets $f line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} n] || $n != 6 || [lindex $line 0] ne "split"} {
    utl::error FLW 2140 "ECO 1 hold: unparsed line in $change_file: $line"
  }
  lappend splits [lrange $line 1 end]
}
close $f

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set touched [dict create]
set added {}
set made [dict create]
set index 0
foreach split $splits {
  lassign $split net_name master_name x y pins
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$db findMaster $master_name] eq "NULL" || ![string is double -strict $x]
      || ![string is double -strict $y] || [llength $pins] < 1} {
    utl::error FLW 2141 "ECO 1 hold: no net or buffer, or no place or loads, for: $split"
  }
  if {![string match {eco1.*} $net_name]} {
    utl::error FLW 2142 "ECO 1 hold: $net_name is a released net"
  }
  # a load that an earlier line added is named by its line: eco_split_N
  set pins [lmap pin $pins {
    if {[regexp {^eco_split_(\d+)/(\w+)$} $pin -> line_index pin_name]} {
      if {![dict exists $made $line_index]} {
        utl::error FLW 2141 "ECO 1 hold: $pin names a buffer of a later line"
      }
      set pin "[dict get $made $line_index]/$pin_name"
    }
    set pin
  }]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net || [sta::find_pin $pin] eq "NULL"} {
      utl::error FLW 2141 "ECO 1 hold: $pin is no load of $net_name"
    }
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  insert_buffer -buffer_cell $master_name -load_pins [lmap pin $pins {sta::find_pin $pin}] -location [list $x $y] \
    -buffer_name eco_split_$index -net_name eco_split_net_$index
  incr index
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new $inst
    }
  }
  if {[llength $new] != 1 || [[[lindex $new 0] getMaster] getName] ne $master_name} {
    utl::error FLW 2143 "ECO 1 hold: buffering $net_name added [llength $new] cells, one $master_name expected"
  }
  set buffer [lindex $new 0]
  dict set made [expr {$index - 1}] [$buffer getName]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  foreach iterm [$buffer getITerms] {
    set buffer_net [$iterm getNet]
    if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
      dict set touched [$buffer_net getName] 1
      if {[$buffer_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$buffer_net getWire]
      }
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set cells_after [cell_places $block]
dict for {name old} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $old} {
    utl::error FLW 2144 "ECO 1 hold: cell $name moved or changed"
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_hold_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $::env(REPORTS_DIR)/eco1_hold_drc.rpt
file delete $drc_report
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set drc_file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
if {$violations > 0} {
  utl::error FLW 2145 "ECO 1 hold: $violations routing violations left after the reroute"
}
set unrouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 2147 "ECO 1 hold: [llength $unrouted] nets to route have no wires after the route, among them [lrange $unrouted 0 4]"
}
utl::info FLW 2146 "ECO 1 hold: [llength $added] buffers placed, [dict size $touched] nets routed again"

write_db $results/eco1_hold.odb
set f [open $results/eco1_hold_snapshot.tcl w]
puts $f "# written by eco/eco1_hold_apply.tcl with eco1_hold.odb"
puts $f [list set hold_cell_names [lmap inst $added {$inst getName}]]
puts $f [list set hold_net_names [dict keys $touched]]
close $f
