# Flat timing of smilax_shp with every shaper_slice placement, one mode and corner a session

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SLICE_NETLIST FLAT_TOP_NETLIST
              FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_BOUNDARY FLAT_CLOCKS FLAT_SDC FLAT_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 1
  }
}
foreach name {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_BOUNDARY FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts "FLAT ERROR: cannot read $::env($name) ($name)"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set without {}
if {[info exists ::env(FLAT_WITHOUT_SPEF)]} {
  set without $::env(FLAT_WITHOUT_SPEF)
}
suppress_msg 1212

# libraries and netlists
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design smilax_shp]} {
  puts "FLAT ERROR: smilax_shp does not link"
  exit 1
}

# The slice netlist must stand in for every placement, or the run would time
# the top against black boxes.
set slices [get_cells -filter "ref_name == shaper_slice" *]
if {[llength $slices] != 4} {
  puts "FLAT ERROR: [llength $slices] shaper_slice instances, expected 4"
  exit 1
}
foreach inst $slices {
  if {![get_property [get_cells $inst] is_hierarchical]} {
    puts "FLAT ERROR: [get_full_name $inst] is a leaf cell, not the slice netlist"
    exit 1
  }
}

# parasitics
# The top is read first, then each slice by -path, which joins the two parts
# of a slice port net at the port node. A top read after a slice read would
# drop the slice's part again. The reads go without -corner, because in this
# OpenSTA each -corner read replaces the set before it, while plain reads add
# up in the set that the only corner uses. No timing query may come between
# the reads, since a driver reduced before its slice part arrived keeps the
# top part alone.
# A file that cannot be read leaves its nets to the annotation check below,
# which then names what is missing.
set start [clock seconds]
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  puts "FLAT ERROR: cannot read $::env(FLAT_TOP_SPEF): $message"
}
foreach inst $slices {
  set name [get_full_name $inst]
  if {$name in $without} {
    puts "FLAT NOTE: $name read without parasitics, as asked"
    continue
  }
  if {[catch {read_spef -path $name $::env(FLAT_SLICE_SPEF)} message]} {
    puts "FLAT ERROR: cannot read $::env(FLAT_SLICE_SPEF) for $name: $message"
  }
}
puts "FLAT NOTE: parasitics read in [expr {[clock seconds] - $start}] s"

# annotation
# Every driver must have its wire. The only exceptions are drivers that
# reach no load at all, such as the tree's dummy clock loads and unused SRAM
# outputs, which have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
  }
}
set wireless 0
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {$net ni {"" NULL}} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$pin ne "" && $loads == 0} {
    incr wireless
  } else {
    lappend missing $name
  }
}
puts "FLAT ANNOTATION unannotated [llength $unannotated] without_load $wireless missing [llength $missing] partial [llength $partial]"
if {[llength $missing]} {
  puts "FLAT ERROR: [llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}
if {[llength $partial]} {
  puts "FLAT ERROR: [llength $partial] drivers partially without parasitics, first [lrange $partial 0 4]"
}

# boundary
# Each slice port net must carry both parts. Its wire capacitance in the
# timer is compared with the totals of its parts in the SPEF files, which
# the driver script lists in FLAT_BOUNDARY.
set scene [sta::cmd_scene]
set stream [open $::env(FLAT_BOUNDARY)]
gets $stream
set crossing 0
set short {}
set worst_ratio 1.0
while {[gets $stream line] >= 0} {
  lassign [split $line ,] name port top_part slice_part
  set expected [expr {$top_part + $slice_part}]
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$port"]
  if {$pin eq ""} {
    lappend short "$name/$port (no pin)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set seen [expr {$net in {"" NULL} ? 0.0 : [$net wire_capacitance $scene max] * 1e15}]
  if {$expected <= 0} {
    continue
  }
  incr crossing
  set ratio [expr {$seen / $expected}]
  if {abs($ratio - 1.0) > abs($worst_ratio - 1.0)} {
    set worst_ratio $ratio
  }
  if {abs($seen - $expected) > 0.01 + 0.01 * $expected} {
    lappend short [format "%s/%s (%.3f fF of %.3f)" $name $port $seen $expected]
    puts [format "FLAT SHORT %s/%s %.3f fF of %.3f" $name $port $seen $expected]
  }
}
close $stream
puts [format "FLAT BOUNDARY nets %d short %d worst_ratio %.4f" $crossing [llength $short] $worst_ratio]
if {[llength $short]} {
  puts "FLAT ERROR: [llength $short] slice port nets lack a part of their wire, first [lrange $short 0 4]"
}

# constraints
set ::MODE $mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}

# The SDC takes each port budget from the register nearest the mean clock
# arrival. The top's own sign-off sees the slices as macros, so only top
# registers are candidates there. Flat, the search would walk every slice
# register too (over 10 GB and unfinished after 5 minutes), so all_registers
# lists only the top's own while the SDC is read.
rename sta::all_registers sta::flat_all_registers
proc sta::all_registers {args} {
  set found {}
  foreach object [sta::flat_all_registers {*}$args] {
    if {[string first / [get_full_name $object]] == [string last / [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
read_sdc $::env(FLAT_SDC)
rename sta::all_registers {}
rename sta::flat_all_registers sta::all_registers
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# whole design
set start [clock seconds]
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts "FLAT SUMMARY mode $mode corner $corner setup [sta::format_time $setup_wns 2] hold [sta::format_time $hold_wns 2]"
puts "FLAT NOTE: timing updated in [expr {[clock seconds] - $start}] s"
set start [clock seconds]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -digits 1

# Port figures are read at the slice-side cell next to each pin: an input's
# loads inside the slice, an output's driver. Times count from the mean
# clock arrival, as the budget does.
proc pin_number {pin property} {
  set value [get_property $pin $property]
  if {[string match *INF* $value] || $value eq ""} {
    return ""
  }
  return $value
}

proc worst {values kind} {
  set numbers [lsearch -all -inline -not -exact $values ""]
  if {![llength $numbers]} {
    return ""
  }
  return [tcl::mathfunc::$kind {*}$numbers]
}

set period [get_property [get_clocks core_clk] period]
set uncertainty 34
set mean [mean_clock_arrival core_clk]
set csv [open $::env(FLAT_CSV) w]
puts $csv "mode,corner,instance,port,direction,setup_slack_ps,hold_slack_ps,late_arrival_ps,early_arrival_ps,outside_ps"

foreach inst $slices {
  set prefix "[get_full_name $inst]/"
  foreach pin [get_pins -of_objects $inst] {
    set port [string range [get_full_name $pin] [string length $prefix] end]
    if {$port in {core_clk core_rst_n}} {
      continue
    }
    set direction [get_property $pin direction]
    set inner [get_nets "[string map {[ \\[ ] \\]} [get_full_name $inst]]/$port"]
    set near {}
    foreach leaf [get_pins -of_objects $inner] {
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      set leaf_direction [get_property $leaf direction]
      if {($direction eq "input" && $leaf_direction eq "input")
          || ($direction eq "output" && $leaf_direction eq "output")} {
        lappend near $leaf
      }
    }
    if {![llength $near]} {
      puts "FLAT NOTE: $prefix$port reaches no cell inside the slice"
      puts $csv [join [list $mode $corner [get_full_name $inst] $port $direction {} {} {} {} {}] ,]
      continue
    }

    set setup {}
    set hold {}
    set late {}
    set early {}
    foreach leaf $near {
      lappend setup [pin_number $leaf slack_max]
      lappend hold [pin_number $leaf slack_min]
      lappend late [pin_number $leaf arrival_max_rise] [pin_number $leaf arrival_max_fall]
      lappend early [pin_number $leaf arrival_min_rise] [pin_number $leaf arrival_min_fall]
    }
    # An output's worst paths are judged at the top's own loads, whose slack
    # includes the wire and logic outside the slice.
    if {$direction eq "output"} {
      set setup {}
      set hold {}
      foreach leaf [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $leaf is_hierarchical]} {
          continue
        }
        if {[get_property $leaf direction] eq "input"} {
          lappend setup [pin_number $leaf slack_max]
          lappend hold [pin_number $leaf slack_min]
        }
      }
      foreach port_object [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
        lappend setup [pin_number $port_object slack_max]
        lappend hold [pin_number $port_object slack_min]
      }
    }

    set setup [worst $setup min]
    set hold [worst $hold min]
    set late [worst $late max]
    set early [worst $early min]
    if {$late ne ""} {
      set late [expr {$late - $mean}]
      set early [expr {$early - $mean}]
    }
    # The outside's share of the cycle: what the top spends before an input
    # pin, and after an output pin up to its capture flop's setup.
    set outside ""
    if {$late ne "" && $setup ne ""} {
      if {$direction eq "input"} {
        set outside $late
      } else {
        set outside [expr {$period - $uncertainty - $setup - $late}]
      }
    }
    set row [list $mode $corner [get_full_name $inst] $port $direction]
    foreach value [list $setup $hold $late $early $outside] {
      lappend row [expr {$value eq "" ? "" : [format %.1f $value]}]
    }
    puts $csv [join $row ,]
  }
}
close $csv
puts "FLAT NOTE: reports and port figures in [expr {[clock seconds] - $start}] s"
puts "FLAT DONE mode $mode corner $corner"
