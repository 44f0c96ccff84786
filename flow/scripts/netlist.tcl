# Netlist queries shared by the scan steps

# The source of a net, looking back through buffers, inverters and clock
# gates: {port NAME}, {inst INSTANCE} or nothing.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return ""
}

proc clock_source {inst} {
  return [net_source [[$inst findITerm CLK] getNet]]
}
