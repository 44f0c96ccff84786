# Scan flop swap, DFFHQN to SDFH of the same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_SCRIPTS)/netlist.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# swap
# A synchronizer's first stage stays a plain flop, so that no chain starts
# or ends on it: its D comes from an asynchronous input or from a register
# on another clock.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in $::env(ASYNC_INPUTS)} {
    incr kept
    continue
  }
  if {$kind eq "inst" && [$source findITerm CLK] ne "NULL"} {
    if {[clock_source $source] ne [clock_source $inst]} {
      incr kept
      continue
    }
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set inst_name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setLocation {*}$location
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "Scan swap: $swapped flops to SDFH, $kept synchronizer first stages kept"
