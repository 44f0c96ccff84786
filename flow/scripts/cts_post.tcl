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
