# Guards of the ECO stages on the routed wires: nets whose wires changed
# without being rerouted, and the end-cap patches
#
# The detailed router ends wires with short rectangles (end-cap patches)
# that meet the minimum area and corner rules. extract_parasitics rewrites
# the wires in memory without them (the top's routed database read 28,522
# after load_design and none after extraction), so a database written after
# an extraction breaks those rules wherever a wire ends. The ECO stages
# count the patches of the database they load and of the one they write.

proc wire_patches {block} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_RECT} {
        incr count
      }
    }
  }
  return $count
}

# A rerouted or edited database keeps about as many patches as the routed
# one; fewer than half stops the stage.
proc check_patches {before after} {
  utl::info FLW 1015 "ECO: $after end-cap patches in the database to write, $before in the one loaded"
  if {$after * 2 < $before} {
    utl::error FLW 1016 "ECO: $after end-cap patches left of $before: the wires were written again without them"
  }
}

# wire entries (segments, vias and patches) per net
proc wire_entries {block} {
  set entries [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    dict set entries [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
  }
  return $entries
}

# The router may move a neighbour's wire to clear a violation, so some nets
# off the list change: 15 beside 60 rerouted nets on the fourth layout, 17
# beside the 10 nets of five split buffers (102 loads on the longest) on the
# fifth. A write-back of the whole block, as extraction or repair_timing
# makes, changes nearly every net. More than 1% of the nets off the list
# stops the stage.
proc check_neighbours {before after touched} {
  set changed 0
  set others 0
  dict for {name count} $before {
    if {![dict exists $after $name]} {
      utl::error FLW 997 "ECO: net $name is gone"
    }
    if {[dict exists $touched $name]} {
      continue
    }
    incr others
    if {[dict get $after $name] != $count} {
      if {$changed < 10} {
        puts "ECO: wire of $name changed: $count -> [dict get $after $name] entries"
      }
      incr changed
    }
  }
  utl::info FLW 989 "ECO: $changed of $others nets beside the rerouted ones changed their wires"
  if {$changed * 100 > $others} {
    utl::error FLW 993 "ECO: $changed of the $others nets off the list changed their wires, more than 1%"
  }
  return $changed
}
