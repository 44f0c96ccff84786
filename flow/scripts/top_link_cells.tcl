# Cells of each slice's link_port, for the placement hooks

# A cell belongs to slice INDEX's link_port when it is one of the
# link_port's flops, or when every load it drives belongs to it or is one
# of the slice's up_* pins.
proc link_port_cells {index} {
  set block [ord::get_db_block]
  set slice [$block findInst "g_slice\\\[$index\\\].u_slice"]
  set prefix "g_slice\\\[$index\\\].u_link_port."
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set members [$inst getName] $inst
    }
  }

  # fan-in, from the flops' inputs and the slice's up_* inputs
  set nets {}
  foreach inst [concat [dict values $members] [list $slice]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$inst ne $slice || [string match up_* [[$iterm getMTerm] getName]]} {
        lappend nets $net
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![$driver isOutputSignal] || [dict exists $members [$inst getName]]
          || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set owned 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set output [$iterm getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
          set owned 0
          break
        }
        foreach load [$output getITerms] {
          set owner [$load getInst]
          if {[$load isInputSignal] && ![dict exists $members [$owner getName]]
              && !($owner eq $slice && [string match up_* [[$load getMTerm] getName]])} {
            set owned 0
          }
        }
      }
      if {$owned} {
        dict set members [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return [dict values $members]
}
