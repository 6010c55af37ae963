# Spare cells of the ECO groups, shared by the layout checks

# Every instance named spare_<group>_<cell>_<n>, as {instance group cell}
proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group cell]} {
      lappend found [list $inst $group $cell]
    }
  }
  return $found
}

# Spares that no ECO has used yet. A logic spare is idle while each of its inputs is on one of its
# group's tie nets, the clock gate while ENA is, and a flop while D is. Tie cells stay spares.
proc idle_spares {} {
  set idle {}
  foreach item [spare_cells] {
    lassign $item inst group cell
    set tie_nets [list spare_${group}_high spare_${group}_low]
    switch -- $cell {
      tiehi - tielo { set pins {} }
      icg { set pins ENA }
      flop { set pins D }
      default {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
          }
        }
      }
    }
    set used 0
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ni $tie_nets} {
        set used 1
      }
    }
    if {!$used} {
      lappend idle $inst
    }
  }
  return $idle
}

# Clock pins that the spare clock gates drive, through buffers and inverters, named as the
# timer names them
proc spare_gate_loads {} {
  set found {}
  foreach item [spare_cells] {
    lassign $item inst group cell
    if {$cell ne "icg"} {
      continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$load getMaster] getName]]} {
          lappend nets [[$load getFirstOutput] getNet]
        } else {
          lappend found [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  return $found
}
