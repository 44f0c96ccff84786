# Post-route ECO of the top, round 1: repair setup and hold on extracted
# parasitics, with buffers, then route every signal net again
#
# Extraction drops the routed wires' end-cap patches in memory
# (eco_patches.tcl). This session extracts before its repair, but then
# takes every signal wire off and routes again, and writes its database
# straight after that route, before the next extraction. Round 2 sizes
# cells on this round's extracted wires in sessions of its own
# (eco_choose.tcl, eco_apply.tcl; eco_round.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_patches.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set patches_before [wire_patches $block]
set eco_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

# ASAP7 has one set of extraction rules, so one extraction serves both
# corners. Each corner still reads it with -corner, since a plain read_spef
# annotates only the first corner.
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

# Port budgets count from the mean arrival on the routed tree. The SDC sets
# port loads, so the parasitics are read again after it.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
eco_report before

# Cell masters and locations and each net's pins, to find what a round
# changed.
proc snapshot {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [net_pins $net]
  }
  return [list $masters $locations $net_pins]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Legalizes new and resized cells only, every other placed cell locked.
# Repair puts new buffers along the net, also over the slices, where there
# are no rows: one was left unplaced (DPL-0036). Each such cell first moves
# to the nearest edge outside the block, and the search reaches a little
# further than the default, since its neighbours are locked.
proc legalize_changed {masters} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} {
      continue
    }
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $blocks {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set moves [list \
        [list [expr {$x - [$box xMin] + $width}] [expr {[$box xMin] - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
        [list [expr {$y - [$box yMin] + $height}] $x [expr {[$box yMin] - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  utl::info FLW 1003 "$moved new cells moved off the blocks ahead of legalization"
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 1000 "[llength $locked] cells held in place around legalization"
}

# Signal nets whose pins changed, or whose cells are new, resized or moved.
proc touched_nets {masters locations net_pins} {
  set block [ord::get_db_block]
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $locations $name] ne [$inst getLocation]} {
      dict set changed_insts $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        lappend touched $net
        break
      }
    }
  }
  utl::info FLW 1001 "[dict size $changed_insts] cells new, resized or moved, [llength $touched] nets touched"
  return $touched
}

proc reroute {drc_report} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set drc_file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
  }
  utl::info FLW 1002 "$violations routing violations left after the ECO route"
}

# first round: repair on the routed wires
lassign [snapshot] masters locations net_pins
remove_fillers
global_route -start_incremental

# the port registers' skew chains, on the extracted wires
source $::env(FLOW_SCRIPTS)/eco_port_skew.tcl

# Nets that repair_timing changes are estimated from placement, and the rest
# keep their extracted parasitics. With the global route as the source, a
# fresh session holds no routes for them, and repair saw a -17 ps path as
# +127 ps.
est::set_parasitics_src placement

# Slew and capacitance first, then timing. Nets that detours in routing
# left over the slew limit are rebuffered here, with the flow's slew margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose
legalize_changed $masters

# The router takes guides for every net from the incremental global route,
# and against the old wires of the untouched nets its first pass reported
# 381,659 violations on the top. So every signal net's wires come off here,
# and all nets are routed again on their guides.
touched_nets $masters $locations $net_pins
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
reroute $::env(REPORTS_DIR)/5_4_eco_drc.rpt

check_patches $patches_before [wire_patches [ord::get_db_block]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco_1.odb

# figures on the new wires
read_extraction $eco_spef
eco_report "after the reroute"
