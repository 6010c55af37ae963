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
# group's tie nets, and a flop while D is. Tie cells stay spares.
proc idle_spares {} {
  set idle {}
  foreach item [spare_cells] {
    lassign $item inst group cell
    set tie_nets [list spare_${group}_high spare_${group}_low]
    switch -- $cell {
      tiehi - tielo { set pins {} }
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
