# ECO 1, hold repair, choose session: hold buffers on the change's own nets
#
# The clear's new paths are short: the row counter and the running flag
# reach the policy macros through one mux, and the macros' clock arrives
# about 110 ps after the counter's (the released SRAM clock buffers)
# against a 50 ps hold time. Estimated wires miss this (+9.9 ps against
# -38.0 ps on the stand-in's extraction), so the repair works on the routed
# ECO's extraction. Every released net is marked dont_touch, so
# repair_timing -hold can only buffer the nets that the change made (a
# released cell marked too would leave a new net that drives released
# loads with no load to buffer, which stops the repair). The
# buffers it inserts are written as split lines for the flow's apply
# session (flow/scripts/eco_apply.tcl), which makes them on a fresh load of
# the routed database and routes only their nets again: a buffer in a chain
# is listed before the one that feeds it, on the net that exists when its
# line is applied. The session stops on any change to a released cell or
# net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_routed.odb eco1_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
source $results/eco1_snapshot.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 eco1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco1_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco1_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco1_routed.spef
}
set ::sta_crpr_enabled 1
puts "ECO 1 hold before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# what the change made, and the released rest
set is_new [dict create]
foreach name $new_cell_names {
  dict set is_new $name 1
}
set released_insts [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set released_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set released_nets [dict create]
foreach net [$block getNets] {
  if {![string match {eco1.*} [$net getName]]} {
    $net setDoNotTouch 1
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set released_nets [$net getName] [lsort $pins]
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 100 -verbose
puts "ECO 1 hold after the repair, on the buffers' estimated wires"
report_worst_slack -min
report_tns -min

# guards: nothing released changed
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
dict for {name place} $released_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
    utl::error FLW 2130 "ECO 1 hold: released cell $name changed"
  }
}

# the inserted buffers, each with its input net and the loads it drives
set buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $insts_before [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $output eq ""} {
    utl::error FLW 2131 "ECO 1 hold: new cell [$inst getName] ($master) is not a buffer"
  }
  lappend buffers [list $inst $master $input $output]
}

# Each buffer's line names the net as it will be when the line is applied:
# the root net of its chain, since the buffers nearer the loads go first.
proc driver_buffer {net buffers} {
  foreach buffer $buffers {
    if {[lindex $buffer 3] eq $net} {
      return $buffer
    }
  }
  return ""
}
proc depth {buffer buffers} {
  set count 0
  while {[set up [driver_buffer [lindex $buffer 2] $buffers]] ne ""} {
    set buffer $up
    incr count
  }
  return $count
}
proc root_net {buffer buffers} {
  while {[set up [driver_buffer [lindex $buffer 2] $buffers]] ne ""} {
    set buffer $up
  }
  return [lindex $buffer 2]
}
set ordered [lsort -integer -decreasing -index 0 [lmap buffer $buffers {list [depth $buffer $buffers] $buffer}]]
set apply_name [dict create]
set index 0
foreach item $ordered {
  dict set apply_name [[lindex $item 1 0] getName] eco_split_$index
  incr index
}
set lines {}
foreach item $ordered {
  lassign [lindex $item 1] inst master input output
  set root [root_net [lindex $item 1] $buffers]
  if {![dict exists $nets_before [$root getName]]} {
    utl::error FLW 2132 "ECO 1 hold: buffer [$inst getName] sits on a net that the repair made"
  }
  if {[dict exists $released_nets [$root getName]]} {
    utl::error FLW 2133 "ECO 1 hold: buffer [$inst getName] sits on released net [$root getName]"
  }
  set pins {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $apply_name [$load getName]]} {
      lappend pins [dict get $apply_name [$load getName]]/[[$iterm getMTerm] getName]
    } else {
      lappend pins [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend lines [list split [$root getName] $master [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] [lsort $pins]]
}
set f [open $results/5_4_eco_changes_$::env(ECO_ROUND).txt w]
puts $f "# generated by eco/eco1_hold.tcl: hold buffers on the change's nets, one a line, as the flow's split lines"
foreach line $lines {
  puts $f $line
}
close $f
utl::info FLW 2134 "ECO 1 hold: [llength $lines] buffers chosen on [llength [lsort -unique [lmap line $lines {lindex $line 1}]]] nets of the change"
