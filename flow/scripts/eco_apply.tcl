# Post-route ECO, second session: make the changes that eco_choose.tcl
# chose, on a fresh load of the routed database.
#
# A swap between flavours of one layout keeps every pin, so its wires stay.
# A cell that takes a new size, a buffer that splits a net, or a delay
# buffer in front of a data pin (a hold line) is legalized with every
# other cell locked, and only its own nets are routed again,
# incrementally on the stored global route. This session extracts nothing
# before it writes its database, since extraction drops the end-cap
# patches of every wire. Guards stop the stage on an unparsed change, a
# cell that moved or changed without being on the list, a new cell other
# than the split and hold buffers, routing violations left by the reroute,
# and, in eco_patches.tcl, more than 1% of the nets off the list with changed
# wires or a database that holds less than half the end-cap patches of the
# one it came from.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_round.tcl
source $::env(FLOW_SCRIPTS)/eco_patches.tcl
load_design $::eco_input 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# every cell but the fill, which is placed again
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set wires_before [wire_entries $block]
set patches_before [wire_patches $block]
set cells_before [cell_places $block]

# read the list
set change_file $::eco_changes
set f [open $change_file]
set swaps {}
set resizes {}
set splits {}
set holds {}
while {[gets $f line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![catch {llength $line} n] && $n == 6 && [lindex $line 0] eq "split"} {
    lassign $line - net_name master_name x y pins
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$db findMaster $master_name] eq "NULL" || ![string is double -strict $x]
        || ![string is double -strict $y] || [llength $pins] < 2} {
      utl::error FLW 991 "ECO: no net or buffer, or no place or loads, for: $line"
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net || [sta::find_pin $pin] eq "NULL"} {
        utl::error FLW 991 "ECO: $pin is no load of $net_name"
      }
    }
    lappend splits [list $net_name $master_name $x $y $pins]
    continue
  }
  # A hold line puts a count of buffers in series in front of one pin.
  if {![catch {llength $line} n] && $n == 7 && [lindex $line 0] eq "hold"} {
    lassign $line - net_name master_name x y pin count
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin]
    if {$net eq "NULL" || [$db findMaster $master_name] eq "NULL" || ![string is double -strict $x]
        || ![string is double -strict $y] || ![string is integer -strict $count] || $count < 1
        || $iterm eq "NULL" || [$iterm getNet] ne $net || [sta::find_pin $pin] eq "NULL"} {
      utl::error FLW 991 "ECO: no net, buffer, place, count or load pin for: $line"
    }
    lappend holds [list $net_name $master_name $x $y $pin $count]
    continue
  }
  if {[catch {llength $line} n] || $n != 2} {
    utl::error FLW 990 "ECO: unparsed line in $change_file: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 991 "ECO: no instance or master for: $line"
  }
  set old [$inst getMaster]
  if {[$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]} {
    lappend swaps $inst $master
  } else {
    lappend resizes $inst $master
  }
}
close $f

foreach {inst master} $swaps {
  $inst swapMaster $master
}

# new sizes, split and hold buffers: legalize them alone, then reroute their nets
set touched [dict create]
set new_cells {}
if {[llength $resizes] > 0 || [llength $splits] > 0 || [llength $holds] > 0} {
  if {![grt::have_routes]} {
    utl::error FLW 996 "ECO: the routed database holds no global route"
  }
  global_route -start_incremental
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach {inst master} $resizes {
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
  }
  set index 0
  foreach split $splits {
    lassign $split net_name master_name x y pins
    set known [dict create]
    foreach inst [$block getInsts] {
      dict set known [$inst getName] 1
    }
    insert_buffer -buffer_cell $master_name -load_pins [lmap pin $pins {sta::find_pin $pin}] -location [list $x $y] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    incr index
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $known [$inst getName]]} {
        lappend added $inst
      }
    }
    if {[llength $added] != 1 || [[[lindex $added 0] getMaster] getName] ne $master_name} {
      utl::error FLW 1014 "ECO: splitting $net_name added [llength $added] cells, one $master_name expected"
    }
    set buffer [lindex $added 0]
    $buffer setPlacementStatus PLACED
    lappend new_cells [$buffer getName]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set index 0
  foreach hold $holds {
    lassign $hold net_name master_name x y pin count
    set iterm [$block findITerm $pin]
    for {set n 0} {$n < $count} {incr n} {
      set net [$iterm getNet]
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set known [dict create]
      foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
      }
      insert_buffer -buffer_cell $master_name -load_pins [list [sta::find_pin $pin]] -location [list $x $y] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
      set added {}
      foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
          lappend added $inst
        }
      }
      set driver NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {[llength $added] != 1 || [[[lindex $added 0] getMaster] getName] ne $master_name || $driver ne [lindex $added 0]} {
        utl::error FLW 1014 "ECO: a hold buffer in front of $pin was not made as listed"
      }
      $driver setPlacementStatus PLACED
      lappend new_cells [$driver getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set reroute_file $::env(RESULTS_DIR)/5_4_eco_reroute_$::eco_round.txt
  if {[file exists $reroute_file]} {
    set list_file [open $reroute_file]
    foreach net_name [split [string trim [read $list_file]] \n] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 992 "ECO: no net $net_name from $reroute_file"
      }
      utl::info FLW 993 "ECO: $net_name is routed again, since an earlier session's route stopped on one of its pins"
      dict set touched $net_name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    close $list_file
  }
  foreach {inst master} $resizes {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$::eco_round.rpt
  file delete $drc_report
  # The router can stop on a pin of an untouched net that finds no access
  # point beside that net's old wires (DRT-1231). A second route in the same
  # session stalled with its violations on the rerouted nets, so the pin's
  # net is written to the reroute list and the flow starts a new session,
  # which unroutes it with the touched nets. The pin's name is read from
  # this session's log.
  if {[catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1} route_error]} {
    set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set pins {}
    if {[file exists $route_log]} {
      set log_file [open $route_log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log_file]]
      close $log_file
    }
    set stopped {}
    foreach {- pin_name} $pins {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin_name]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $touched [[$iterm getNet] getName]]} {
        lappend stopped [[$iterm getNet] getName]
      }
    }
    if {[llength $stopped] == 0} {
      utl::error FLW 992 "ECO: detailed route stopped ($route_error)"
    }
    set list_file [open $reroute_file a]
    puts $list_file [join $stopped \n]
    close $list_file
    close [open $::env(RESULTS_DIR)/5_4_eco_retry_$::eco_round w]
    utl::error FLW 1025 "ECO: route stopped on a pin of [join $stopped], which a new session routes again"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set drc_file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
  }
  if {$violations > 0} {
    utl::error FLW 995 "ECO: $violations routing violations left after the reroute"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# guards
set listed [dict create]
foreach {inst master} [concat $swaps $resizes] {
  dict set listed [$inst getName] 1
}
set cells_after [cell_places $block]
if {[dict size $cells_after] != [dict size $cells_before] + [llength $new_cells]} {
  utl::error FLW 997 "ECO: [dict size $cells_before] cells before and [llength $new_cells] split or hold buffers, [dict size $cells_after] after"
}
foreach name $new_cells {
  if {![dict exists $cells_after $name] || [dict exists $cells_before $name]} {
    utl::error FLW 997 "ECO: buffer $name is not a new cell"
  }
}
dict for {name old} $cells_before {
  if {![dict exists $cells_after $name]} {
    utl::error FLW 997 "ECO: cell $name is gone"
  }
  if {$old ne [dict get $cells_after $name] && ![dict exists $listed $name]} {
    utl::error FLW 998 "ECO: cell $name changed without being listed: $old -> [dict get $cells_after $name]"
  }
}
set changed [check_neighbours $wires_before [wire_entries $block] $touched]
check_patches $patches_before [wire_patches $block]
utl::info FLW 994 "ECO round $::eco_round: [expr {[llength $swaps] / 2}] flavour swaps in place, [expr {[llength $resizes] / 2}] new sizes and [llength $new_cells] split or hold buffers with [dict size $touched] nets routed again and $changed beside them changed"
write_db $::env(RESULTS_DIR)/$::eco_output

# slack on this database's own extraction
define_process_corner -ext_model_index 0 eco
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
# The top's SDC takes the port budgets from the mean clock arrival on the
# routed tree when it is read, so the parasitics are read before it, as in
# eco_choose.tcl, and again after it for the port loads that it sets. Read
# after it only, the top's round 2 read +39.8 ps setup and +2.9 ps hold,
# where its choose session on the same database read +23.3 and +13.2.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_extracted.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_extracted.spef
}
# as sign-off times it, with clock reconvergence pessimism removed
set ::sta_crpr_enabled 1
puts "ECO round $::eco_round applied"
if {$::eco_mode eq "split"} {
  foreach corner $::env(CORNERS) {
    puts "max slew at $corner on this database's own extraction"
    report_check_types -max_slew -violators -corner $corner
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
