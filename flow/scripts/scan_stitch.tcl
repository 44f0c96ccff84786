# Scan chain stitching by location, one clock a chain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_SCRIPTS)/netlist.tcl

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    set source [lindex [clock_source $inst] 1]
    dict lappend flops $source $inst
  }
}

# Flops in snake order: a chain takes a vertical stripe of the placement,
# walked in bands of about ten rows, alternately up and down.
proc snake {insts band} {
  set items {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend items [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {lindex $item 2}]
}

set band [expr {int(2.7 * $dbu)}]
set chain 0
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
  if {![dict exists $flops $clock]} {
    utl::error FLW 940 "No scan flops on clock $clock"
  }
  set members [dict get $flops $clock]
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $members {
    list [lindex [$inst getLocation] 0] $inst
  }]] {lindex $item 1}]
  set size [expr {([llength $by_x] + $count - 1) / $count}]

  for {set i 0} {$i < $count} {incr i} {
    set order [snake [lrange $by_x [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] $band]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 941 "Chain $chain has no scan_in or scan_out port"
    }

    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low: move the port onto the chain's last flop
    # and drop the tie cell once it drives nothing.
    set tied [$scan_out getNet]
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    utl::info FLW 942 "Scan chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}
