# Slice clock pins and the top registers on port paths onto one arrival

# The tree builder balances each slice pin against the view's insertion
# delay, but the slices, the registers beside them and the qm port registers
# hang on different branches, and came out 40 to 90 ps apart. The slice's
# port budgets count from the mean arrival at its own registers, and the flat
# sign-off holds port registers to the mean of all registers, which the
# slices make up for the most part. We therefore delay the early side here,
# after the tree and ahead of timing repair: first the slice pins onto the
# latest slice, then the registers beside each slice, then the registers on
# the qm ports.

set skew_buffer $::env(PORT_SKEW_BUFFER)
set skew_tolerance $::env(PORT_SKEW_TOLERANCE)
set skew_rounds 8
set ::port_skew_span 20.0
set ::port_skew_late 30.0
set ::port_skew_step 35.0
set ::port_skew_window 20.0

# The view's clock tree arcs give the earliest and latest register of the
# slice. Their middle stands for the mean register arrival.
proc view_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      utl::error FLW 980 "no $type arc in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Arrivals at both corners: the late arrival is the slow one and the early
# arrival the fast one, since both corners are loaded.
proc corner_arrivals {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# top registers on the signal pins of one slice, by clock leaf net
proc port_register_groups {index} {
  set slice [get_cells g_slice\[$index\].u_slice]
  set registers {}
  foreach pin [get_pins -of_objects $slice] {
    set name [get_property $pin lib_pin_name]
    if {[string match core_* $name] || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -flat -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -flat -endpoints_only -only_cells]
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[string match "g_slice\\\[$index\\\].u_*" $cell_name]} {
        lappend registers $cell_name
      }
    }
  }
  set groups [dict create]
  foreach register [lsort -unique $registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  return $groups
}

proc mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [corner_arrivals $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  set count [llength $pins]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# How much later the slice registers behind the given clock pins are
# clocked than the given register pins, as the middle of the slow and the
# fast figure. The slice's tree slows down less than the top's from the fast
# to the slow corner, so the two figures differ by 40 to 80 ps and only their
# middle can be brought to zero.
proc slice_lead {slice_clocks pins} {
  set slice_slow 0.0
  set slice_fast 0.0
  foreach slice_clock $slice_clocks {
    lassign [corner_arrivals $slice_clock] clock_slow clock_fast
    set slice_slow [expr {$slice_slow + $clock_slow + $::port_skew_insertion(slow)}]
    set slice_fast [expr {$slice_fast + $clock_fast + $::port_skew_insertion(fast)}]
  }
  set count [llength $slice_clocks]
  lassign [mean_arrivals $pins] pins_slow pins_fast
  set slow [expr {$slice_slow / $count - $pins_slow}]
  set fast [expr {$slice_fast / $count - $pins_fast}]
  return [list [expr {($slow + $fast) / 2.0}] $slow $fast]
}

# A new buffer between the leaf net and the given clock pins, placed at
# their centre. Its net stays a clock net for routing and repair.
proc delay_pins {pins name} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set units [$block getDbUnitsPerMicron]
  set count [llength $pins]
  set location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
  insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -load_pins $pins -location $location \
    -buffer_name ${name} -net_name ${name}_net
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 1019 "no driver on the skew buffer net [$net getName]"
}

# Takes a skew buffer out again: its loads go back onto its input net.
proc undo_delay {buffer} {
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The larger of a cluster's distances from the slices' arrival at the slow
# and at the fast corner (ps).
proc corner_distance {slice_clocks pins} {
  lassign [slice_lead $slice_clocks $pins] lead slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

foreach corner {slow fast} {
  set ::port_skew_insertion($corner) [view_insertion $::env(SLICE_ABSTRACT)/shaper_slice_$corner.lib]
}
set inserted 0

# Pins of one leaf net in clusters of at most the given span (um), so that
# each skew buffer drives a compact group. Grouped by leaf alone, one BUFx4
# stood among six registers and drove an 80 um wire to a seventh, which read
# 67 ps of slew at its clock pin.
proc spatial_clusters {pins span} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set items {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend items [list [expr {$x / double($units)}] [expr {$y / double($units)}] $pin]
  }
  set clusters {}
  foreach item [lsort -real -index 0 $items] {
    lassign $item x y pin
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] lx ly ux uy members
      if {max($ux, $x) - min($lx, $x) <= $span && max($uy, $y) - min($ly, $y) <= $span} {
        lset clusters $index [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] \
          [expr {max($ux, $x)}] [expr {max($uy, $y)}] [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y $x $y [list $pin]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 4}]
}

# Moves late pins onto the nearest core_clk tree net that arrives about one
# skew buffer ahead of the slices, through a new buffer of their own.
# Returns 0 when no tree net lies in that window. Going two buffers up their
# own tree gained nothing on the top: the late leaves hung behind a 147 um
# wire of the tree, and so did the buffers above them.
proc advance_pins {pins name slice_clocks} {
  set block [ord::get_db_block]
  set lead [lindex [slice_lead $slice_clocks $pins] 0]
  lassign [mean_arrivals $pins] pins_slow pins_fast
  set want [expr {($pins_slow + $pins_fast) / 2.0 + $lead - $::port_skew_step}]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set best ""
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_root $net] ne "core_clk"} {
      continue
    }
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    if {$block_load} {
      continue
    }
    lassign [corner_arrivals [get_pins [$inst getName]/Y]] slow fast
    if {abs(($slow + $fast) / 2.0 - $want) > $::port_skew_window} {
      continue
    }
    set box [$net getTermBBox]
    set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return 0
  }
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect $best
  }
  # insert_buffer stops with EST-0104 on a net changed outside the resizer
  # until the parasitics are estimated again.
  estimate_parasitics -placement
  delay_pins $pins $name
  return 1
}

# Delays every early cluster by one buffer a round until it lies within the
# tolerance of the slices' arrival. A cluster later than the slices by more
# than the late limit is first moved to an earlier tree net. Three port registers
# of the top sat in the west strip on leaves behind two long wire buffers,
# 75 ps after the mean arrival, and no delay on the others brings them back.
#
# With balance set, as for the top's own port registers, which sign-off
# holds to the mean arrival at each corner on its own (5% of the period), a
# buffer stays only where it brings the cluster's larger distance from the
# slices, at the slow or the fast corner, down. Judged on the middle alone,
# the last buffer of a chain could overshoot: in the release 1.1 run three
# qm_gr_valid registers behind four or five buffers ended 45 to 56 ps after
# the mean at the slow corner, though their middle lay within the tolerance.
proc align_groups {slice_clocks groups prefix {balance 0}} {
  set inserted 0
  set clusters {}
  dict for {net pins} $groups {
    lappend clusters {*}[spatial_clusters $pins $::port_skew_span]
  }
  set advanced 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set pins [lindex $clusters $index]
    if {[lindex [slice_lead $slice_clocks $pins] 0] <= -$::port_skew_late} {
      if {[advance_pins $pins ${prefix}_${index}_early $slice_clocks]} {
        incr advanced
      }
    }
  }
  if {$advanced > 0} {
    incr inserted $advanced
    estimate_parasitics -placement
    utl::info FLW 978 "$prefix: $advanced late register clusters moved to earlier tree nets"
  }
  set settled {}
  set undone 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    set trials {}
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set pins [lindex $clusters $index]
      if {$index in $settled} {
        continue
      }
      if {[lindex [slice_lead $slice_clocks $pins] 0] >= $::env(PORT_SKEW_TOLERANCE)} {
        set before [corner_distance $slice_clocks $pins]
        lappend trials [list $index $before [delay_pins $pins ${prefix}_${index}_$round]]
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    if {$balance} {
      set removed 0
      foreach trial $trials {
        lassign $trial index before buffer
        if {[corner_distance $slice_clocks [lindex $clusters $index]] > $before} {
          undo_delay $buffer
          lappend settled $index
          incr removed
        }
      }
      if {$removed > 0} {
        incr changed -$removed
        incr undone $removed
        estimate_parasitics -placement
      }
    }
    incr inserted $changed
  }
  if {$balance} {
    set worst_slow 0.0
    set worst_fast 0.0
    foreach pins $clusters {
      lassign [slice_lead $slice_clocks $pins] lead slow fast
      if {abs($slow) > abs($worst_slow)} { set worst_slow $slow }
      if {abs($fast) > abs($worst_fast)} { set worst_fast $fast }
    }
    utl::info FLW 1020 [format "%s: %d buffers taken out again as overshoot; farthest cluster %.1f ps from the slices at slow, %.1f at fast (negative: later)" \
      $prefix $undone $worst_slow $worst_fast]
  }
  return $inserted
}

# slices onto the latest of them
proc slice_arrival {slice_clock} {
  lassign [corner_arrivals $slice_clock] clock_slow clock_fast
  return [expr {($clock_slow + $::port_skew_insertion(slow) + $clock_fast + $::port_skew_insertion(fast)) / 2.0}]
}

# registers on branch nets
# The tree builder now and then hangs a register on a branch net beside the
# next level's buffers. One such register sat 90 um from its branch buffer
# and read 245 ps of clock slew. Each cluster of them gets a leaf buffer of
# its own here, ahead of the alignment, which then treats it like any leaf.
set branch_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $branch_nets $net]} {
    set branch 0
    foreach load [$net getITerms] {
      set output [[$load getInst] findITerm Y]
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]
          && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set branch 1
        break
      }
    }
    dict set branch_nets $net [list $branch {}]
  }
  lassign [dict get $branch_nets $net] branch pins
  if {$branch} {
    dict set branch_nets $net [list 1 [concat $pins [list $pin]]]
  }
}
set branch_leaves 0
dict for {net entry} $branch_nets {
  foreach pins [spatial_clusters [lindex $entry 1] $::port_skew_span] {
    delay_pins $pins port_skew_branch_$branch_leaves
    incr branch_leaves
  }
}
incr inserted $branch_leaves
utl::info FLW 979 "$branch_leaves leaf buffers for registers on branch nets"

set slice_clocks {}
for {set index 0} {$index < 4} {incr index} {
  lappend slice_clocks [get_pins g_slice\[$index\].u_slice/core_clk]
}

# Each slice pin gets a buffer of its own first. The pins' load is large,
# and two slices on one tree net slowed each other by about 50 ps.
foreach slice_clock $slice_clocks index {0 1 2 3} {
  delay_pins [list $slice_clock] port_skew_slice${index}_own
  incr inserted
}
estimate_parasitics -placement
utl::info FLW 977 "slice registers at [lmap slice_clock $slice_clocks {format %.1f [slice_arrival $slice_clock]}] ps before alignment"

# The target stays fixed. Recomputed each round, it crept up by about 40 ps,
# since a buffer before a slice pin adds more than the tolerance.
set latest [tcl::mathfunc::max {*}[lmap slice_clock $slice_clocks {slice_arrival $slice_clock}]]
for {set round 0} {$round < $skew_rounds} {incr round} {
  set arrivals [lmap slice_clock $slice_clocks {slice_arrival $slice_clock}]
  set changed 0
  foreach slice_clock $slice_clocks arrival $arrivals index {0 1 2 3} {
    if {$latest - $arrival >= $skew_tolerance} {
      delay_pins [list $slice_clock] port_skew_slice${index}_align_$round
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  incr inserted $changed
  estimate_parasitics -placement
}
utl::info FLW 986 "slice registers at [lmap slice_clock $slice_clocks {format %.1f [slice_arrival $slice_clock]}] ps after alignment"

for {set index 0} {$index < 4} {incr index} {
  set slice_clock [lindex $slice_clocks $index]
  set groups [port_register_groups $index]
  set all_pins [concat {*}[dict values $groups]]
  lassign [slice_lead $slice_clock $all_pins] lead slow fast
  utl::info FLW 981 [format "slice %d: %d top registers beside it, slice later by %.1f ps (slow %.1f, fast %.1f)" \
    $index [llength $all_pins] $lead $slow $fast]

  # slice pin first, when the slice is early
  for {set round 0} {$round < $skew_rounds} {incr round} {
    if {[lindex [slice_lead $slice_clock $all_pins] 0] > -$skew_tolerance} {
      break
    }
    delay_pins [list $slice_clock] port_skew_slice${index}_$round
    incr inserted
    estimate_parasitics -placement
  }

  incr inserted [align_groups $slice_clock $groups port_skew_$index]
  lassign [slice_lead $slice_clock $all_pins] lead slow fast
  utl::info FLW 982 [format "slice %d, registers aligned: slice later by %.1f ps (slow %.1f, fast %.1f)" \
    $index $lead $slow $fast]
}

# Registers on the top's own core_clk port paths. The flat sign-off holds
# them to the mean arrival of all registers, which the slices' registers
# make up for the most part.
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
set groups [dict create]
foreach register [lsort -unique $registers] {
  set clock_pin [get_pins -quiet $register/CLK]
  if {$clock_pin ne ""} {
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
}
set all_pins [concat {*}[dict values $groups]]
lassign [slice_lead $slice_clocks $all_pins] lead slow fast
utl::info FLW 984 [format "top ports before: %d registers, slices later by %.1f ps (slow %.1f, fast %.1f)" \
  [llength $all_pins] $lead $slow $fast]
incr inserted [align_groups $slice_clocks $groups port_skew_top 1]
lassign [slice_lead $slice_clocks $all_pins] lead slow fast
utl::info FLW 985 [format "top ports after: slices later by %.1f ps (slow %.1f, fast %.1f)" $lead $slow $fast]

utl::info FLW 983 "$inserted clock buffers ($skew_buffer) placed for the port skew"
