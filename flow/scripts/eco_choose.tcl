# Post-route ECO, first session: choose the changes on extracted
# parasitics
#
# Repair may only swap flavours and size cells, and a split round adds one
# buffer a net: no move, no other new cell or net. Extraction rewrites the
# routed wires of the whole block in memory as plain paths, without the
# route's end-cap patches (5_3_fillcell.odb of the top read 28,522 patches
# after load_design and none after extract_parasitics), so this session
# saves no database. The changes go to a list, and eco_apply.tcl makes them
# on a fresh load of the routed database: a swap between flavours of one
# layout in place, a new size or a split buffer with a local reroute of its
# nets. The input, list, mode and moves of each round are in eco_round.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_round.tcl
load_design $::eco_input 5_route.sdc
set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

define_process_corner -ext_model_index 0 eco
read_extraction $eco_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
# timed as sign-off does (see the repair below)
set ::sta_crpr_enabled 1
eco_report before

# A resize makes the global router follow the cell through the stored
# guides, which it loads only when asked whether it has routes. Until then
# the first resize crashed it.
if {![grt::have_routes]} {
  utl::error FLW 996 "ECO: the routed database holds no global route"
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
      [$inst getLocation] [$inst getOrient] [lsort $pins]]
  }
  return $state
}

set before [cell_state]
# Repair works every violating endpoint, not the flow's 5%, and times them
# as sign-off does, with clock reconvergence pessimism removed (the flow
# keeps it off for speed). With the pessimism kept and flavour swaps alone,
# the fourth layout's ECO worked 300 endpoints that sign-off passes and
# left 17 that it fails, among them input paths that were SLVT from end to
# end (ev_data to the bank's write word, -2.9 ps): those need a larger
# cell, so sizing up is allowed too (mode repair).
#
# Mode swap swaps flavours by its own loop on the extracted parasitics:
# repair_timing estimates again every net that a swap touches, and on the
# fifth layout's resized database its ten swaps read +3.7 ps there and
# -4.8 ps once extracted.
# Each pass takes the paths under the margin, worst first, and swaps every
# cell on them that has a faster flavour of the same size, until no path is
# under the margin or no cell on them is left to swap.
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$from" [$master getName]]} {
      set name [string range [$master getName] 0 end-[string length $from]]$to
      set faster [[ord::get_db] findMaster $name]
      if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]
          && [$faster getHeight] == [$master getHeight]} {
        return $faster
      }
    }
  }
  return ""
}

# Split: nets with load pins over the round's slew (ps) at any corner. The
# routed wire's resistance against the loads' pin capacitance gives such a
# slew, which repair before routing, on estimated wires, does not see. The
# loads nearer the driver stay on it, and a buffer at the centroid of the
# farther half drives the rest.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    set file $::env(RESULTS_DIR)/5_4_eco_slew_$corner.rpt
    report_check_types -max_slew -violators -corner $corner > $file
    set f [open $file]
    set lines [split [read $f] "\n"]
    close $f
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
          || [regexp {^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
        utl::error FLW 1010 "ECO: unparsed line in $file: $line"
      }
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
        dict set pins $pin $slew
      }
    }
  }
  return $pins
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::eco_moves split_slew split_buffer single_driver
  set pins [slew_violators $split_slew]
  set nets [dict create]
  dict for {pin slew} $pins {
    # An output port of the design is a load of its net too (the top's
    # scan_out ports read 335 ps at FF after round 1 of the run of cf41158).
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict lappend nets [[$bterm getNet] getName] $pin
      continue
    }
    set sta_pin [sta::find_pin $pin]
    set iterm [expr {$sta_pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $sta_pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1011 "ECO: slew violator $pin is no connected cell pin or output port"
    }
    dict lappend nets [[$iterm getNet] getName] $pin
  }
  set plan {}
  dict for {name over} $nets {
    set net [$block findNet $name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # Output ports stay on the driver: a split moves cell loads alone.
    set port_loads [llength [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}
    }]]
    # The tree's own nets are left to the tree: a buffer on one would move
    # the arrival at every register below it.
    if {[$net getSigType] eq "CLOCK" && $single_driver ne ""} {
      utl::warn FLW 1018 "ECO: clock net $name has [llength $over] pins over the slew limit, left to the tree"
      continue
    }
    # A net with one load is a long wire that a split cannot shorten. Where
    # the round names a driver for such nets (the top's round 2), a buffer
    # that drives one takes that larger size.
    if {$driver ne "NULL" && [llength $loads] + $port_loads == 1 && $single_driver ne ""
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set worst [tcl::mathfunc::max {*}[lmap p $over {dict get $pins $p}]]
      utl::info FLW 1017 "ECO: net $name has its one load over $split_slew ps ($worst ps): driver [[$driver getInst] getName] to $single_driver"
      lappend plan [list [[$driver getInst] getName] $single_driver]
      continue
    }
    if {$driver eq "NULL" || [llength $loads] < 2} {
      utl::warn FLW 1012 "ECO: net $name has [llength $over] pins over the slew limit but no cell driver or one load, not split"
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [centre [$iterm getInst]] x y
      lappend ranked [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    set ranked [lsort -integer -index 1 [lsort -index 0 $ranked]]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sx 0
    set sy 0
    set far_pins {}
    foreach load $far {
      lassign $load pin distance x y
      lappend far_pins $pin
      incr sx $x
      incr sy $y
    }
    set x [format %.3f [expr {$sx / double([llength $far]) / $dbu}]]
    set y [format %.3f [expr {$sy / double([llength $far]) / $dbu}]]
    utl::info FLW 1013 "ECO: split $name, [llength $over] pins over $split_slew ps (worst [tcl::mathfunc::max {*}[lmap p $over {dict get $pins $p}]] ps): [llength $far] of [llength $loads] loads on a buffer at ($x, $y) um"
    lappend plan [list split $name $split_buffer $x $y [lsort $far_pins]]
  }
  return $plan
}

# Hold: each data pin whose hold slack is under the round's margin gets a
# delay buffer in front of it, at its cell, and is timed again, until it
# meets the margin or has the round's most buffers. A buffer that would take
# the pin's setup slack under the setup margin is not counted, and the pin
# gets no more. The buffers are made here only to be timed: this session
# saves no database, and the list gives each pin as a hold line (its net,
# the buffer, the place, the pin and the count), which eco_apply.tcl makes
# as that many buffers in series. Pins of the slices and ports are left to
# their budgets.
# in the library's time unit (ps), as the margins are
proc pin_slack {pin min_max} {
  return [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
}

proc hold_plan {} {
  lassign $::eco_moves hold_buffer most margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster $hold_buffer] eq "NULL" || ![string is integer -strict $most] || $most < 1
      || ![string is double -strict $margin]} {
    utl::error FLW 1019 "ECO: round $::eco_round: no buffer, count or margin in the moves: $::eco_moves"
  }
  set ends [find_timing_paths -path_delay min -slack_max $margin \
              -group_path_count 10000 -endpoint_path_count 1]
  set names {}
  foreach end $ends {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  set plan {}
  set index 0
  foreach name [lsort -unique $names] {
    set sta_pin [sta::find_pin $name]
    set iterm [expr {$sta_pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $sta_pin]}]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      utl::warn FLW 1020 "ECO: hold endpoint $name is a port or a slice pin, left to its budget"
      continue
    }
    # the database's name, which escapes brackets as the split lines do
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [centre [$iterm getInst]] cx cy
    set x [format %.3f [expr {$cx / double($dbu)}]]
    set y [format %.3f [expr {$cy / double($dbu)}]]
    set net_name [[$iterm getNet] getName]
    set first [pin_slack $sta_pin min]
    set count 0
    while {$count < $most && [pin_slack $sta_pin min] < $margin} {
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $sta_pin] -location [list $x $y] \
        -buffer_name eco_hold_trial_$index -net_name eco_hold_trial_net_$index
      incr index
      set setup [pin_slack $sta_pin max]
      if {$setup < $::env(ECO_SETUP_MARGIN)} {
        utl::info FLW 1021 "ECO: hold at $name: a buffer more would leave [format %.2f $setup] ps of setup, not listed"
        break
      }
      incr count
    }
    utl::info FLW 1022 "ECO: hold at $name: [format %.2f $first] ps, [format %.2f [pin_slack $sta_pin min]] ps with the buffers tried, setup [format %.2f [pin_slack $sta_pin max]] ps, $count buffers listed"
    dict set ::eco_rewired [[$iterm getInst] getName] 1
    if {$count > 0} {
      lappend plan [list hold $net_name $hold_buffer $x $y $name $count]
    }
  }
  return $plan
}

set plan {}
set ::eco_rewired [dict create]
switch -- $::eco_mode {
  split {
    set plan [split_plan]
  }
  hold {
    set plan [hold_plan]
  }
  repair {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::eco_moves -skip_pin_swap \
      -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
  }
  swap {
    for {set pass 1} {$pass <= 50} {incr pass} {
      set ends [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1]
      set swaps 0
      foreach end $ends {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} {
            continue
          }
          set inst [sta::sta_to_db_inst [$pin instance]]
          set faster [faster_flavour [$inst getMaster]]
          if {$faster ne ""} {
            $inst swapMaster $faster
            incr swaps
          }
        }
      }
      utl::info FLW 987 "ECO round $::eco_round, pass $pass: [llength $ends] paths under the margin, $swaps cells swapped"
      if {$swaps == 0} {
        break
      }
    }
  }
}

# Each cell must keep its place, orientation and nets; its master may
# change. A hold round adds its trial buffers (some of them not listed),
# and the data pins in front of which they stand change nets.
set after [cell_state]
if {[dict size $after] < [dict size $before]} {
  utl::error FLW 997 "ECO: [dict size $before] cells before, [dict size $after] after"
}
dict for {name new} $after {
  if {![dict exists $before $name] && ($::eco_mode ne "hold" || ![string match eco_hold_trial_* $name])} {
    utl::error FLW 997 "ECO: cell $name is new"
  }
}
set swapped 0
set resized 0
dict for {name old} $before {
  set new [dict get $after $name]
  set kept [expr {[dict exists $::eco_rewired $name] ? 4 : "end"}]
  if {[lrange $old 3 $kept] ne [lrange $new 3 $kept]} {
    utl::error FLW 998 "ECO: $name changed more than its master: $old -> $new"
  }
  if {[lrange $old 1 2] ne [lrange $new 1 2]} {
    incr resized
  } elseif {[lindex $old 0] ne [lindex $new 0]} {
    incr swapped
  }
}
utl::info FLW 999 "ECO round $::eco_round: $swapped flavour swaps, $resized new sizes and [llength $plan] split nets or hold buffers chosen"

set f [open $::eco_changes w]
puts $f "# generated by flow/scripts/eco_choose.tcl: instance and new master, one change a line as a Tcl list"
dict for {name old} $before {
  set new [dict get $after $name]
  if {[lindex $old 0] ne [lindex $new 0]} {
    puts $f [list $name [lindex $new 0]]
  }
}
foreach split $plan {
  puts $f $split
}
close $f

read_extraction $eco_spef
eco_report "after (this session's wires)"
