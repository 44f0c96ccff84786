# Post-route trim of the port skew chains, sourced by eco.tcl (top, round 1)
#
# top_port_skew.tcl aligns the top's port registers after the tree on wires
# estimated from placement, and the estimate missed the routed clock by up
# to 50 ps: the long trunk nets to the slices carry a non-default rule and
# were routed with about 0.105 fF/um against the estimate's 0.17, while the
# chains of skew buffers kept their delay. In the release 1.1 run the
# qm_gr_valid registers, each behind one to five skew buffers, came out 30
# to 56 ps after the mean arrival at the slow corner, while the rest of the
# 296 port registers lay within 33 ps of each other. Here, on the extracted
# wires and at both corners, a chain loses its last skew buffers while the
# cluster behind it is later than the port registers' own mean by more than
# PORT_SKEW_ECO_LATE (ps) at either corner and each removal brings its
# larger distance from that mean down. Only buffers that top_port_skew.tcl
# placed for the top's port registers (port_skew_top_*) are taken out; the
# loads go onto the buffer's input net, whose wires the round routes again
# with every other net.

proc port_skew_eco_registers {} {
  set registers {}
  foreach port [get_ports qm*] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      lappend registers [get_full_name $cell]
    }
  }
  set pins {}
  foreach register [lsort -unique $registers] {
    set pin [get_pins -quiet $register/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean arrival of the given pins at the slow (max) and the fast (min) corner
proc port_skew_eco_mean {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# the skew buffer that drives the clock net of a pin, or "" for another driver
proc port_skew_eco_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match port_skew_top_* [$inst getName]]
          && [[$inst getMaster] getName] eq $::env(PORT_SKEW_BUFFER)} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

set port_skew_eco_pins [port_skew_eco_registers]
if {[llength $port_skew_eco_pins] == 0} {
  utl::error FLW 1021 "port skew trim: no register on the qm ports"
}
lassign [port_skew_eco_mean $port_skew_eco_pins] port_skew_eco_slow port_skew_eco_fast

# Port registers by the skew buffer that drives them. Each cluster's
# distance at a corner is the mean of its pins' distances.
set port_skew_eco_clusters [dict create]
foreach pin $port_skew_eco_pins {
  set buffer [port_skew_eco_driver $pin]
  if {$buffer ne ""} {
    dict lappend port_skew_eco_clusters [$buffer getName] $pin
  }
}

proc port_skew_eco_distance {pins slow_mean fast_mean} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise] - $slow_mean}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise] - $fast_mean}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

proc port_skew_eco_worst {pins slow_mean fast_mean} {
  set worst_slow 0.0
  set worst_fast 0.0
  foreach pin $pins {
    set slow [expr {[get_property $pin arrival_max_rise] - $slow_mean}]
    set fast [expr {[get_property $pin arrival_min_rise] - $fast_mean}]
    if {abs($slow) > abs($worst_slow)} { set worst_slow $slow }
    if {abs($fast) > abs($worst_fast)} { set worst_fast $fast }
  }
  return [list $worst_slow $worst_fast]
}

lassign [port_skew_eco_worst $port_skew_eco_pins $port_skew_eco_slow $port_skew_eco_fast] worst_slow worst_fast
utl::info FLW 1022 [format "port skew trim: %d port registers, %d behind skew buffers; farthest %.1f ps from their mean at slow, %.1f at fast (positive: later)" \
  [llength $port_skew_eco_pins] [llength [concat {*}[dict values $port_skew_eco_clusters]]] $worst_slow $worst_fast]

# Walks up each late chain. A buffer's own delay at each corner is the
# arrival at its output less that at its input, read before any change, so
# the decisions of one cluster do not depend on another's.
set port_skew_eco_plan {}
dict for {name pins} $port_skew_eco_clusters {
  lassign [port_skew_eco_distance $pins $port_skew_eco_slow $port_skew_eco_fast] slow fast
  set buffer [[ord::get_db_block] findInst $name]
  set removed {}
  while {$buffer ne "" && max($slow, $fast) > $::env(PORT_SKEW_ECO_LATE)} {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set step_slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set step_fast [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set after_slow [expr {$slow - $step_slow}]
    set after_fast [expr {$fast - $step_fast}]
    if {max(abs($after_slow), abs($after_fast)) >= max(abs($slow), abs($fast))} {
      break
    }
    lappend removed $buffer
    set slow $after_slow
    set fast $after_fast
    # the next buffer up, if it is a skew buffer that drives this one alone
    set upstream [port_skew_eco_driver $input]
    if {$upstream eq "" || [llength [[[$buffer findITerm A] getNet] getITerms]] != 2} {
      break
    }
    set buffer $upstream
    set name [$buffer getName]
  }
  if {[llength $removed] > 0} {
    lappend port_skew_eco_plan [list $removed $slow $fast]
  }
}

set port_skew_eco_removed 0
foreach entry $port_skew_eco_plan {
  lassign $entry removed slow fast
  foreach buffer $removed {
    set source [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    set buffer_name [$buffer getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr port_skew_eco_removed
  }
  utl::info FLW 1023 [format "port skew trim: %d skew buffers out above %s, cluster then %.1f ps from the mean at slow, %.1f at fast" \
    [llength $removed] [$source getName] $slow $fast]
}
utl::info FLW 1024 "port skew trim: $port_skew_eco_removed skew buffers taken out on [llength $port_skew_eco_plan] chains"
