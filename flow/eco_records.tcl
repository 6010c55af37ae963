# Records that the ECO stages share: cells, pins of nets and routed wires

# Every instance with its master, place and orientation, fill and taps too
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

# A routed wire as its shape count and two checksums of its sorted shapes
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  set text [join [lsort $shapes] \n]
  return [format "%d:%08x:%08x" [llength $shapes] [zlib crc32 $text] [zlib adler32 $text]]
}

# Files of records: a name and its value on each line, tab between
proc write_records {path records} {
  set file [open $path w]
  dict for {name value} $records {
    puts $file "$name\t$value"
  }
  close $file
}

proc read_records {path} {
  set records [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set tab [string first \t $line]
    dict set records [string range $line 0 [expr {$tab - 1}]] [string range $line [expr {$tab + 1}] end]
  }
  close $file
  return $records
}

proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
  }
  return $signatures
}

# Cells added, removed, resized and moved between two sets of cell states
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
      continue
    }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $state 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $now 1 end] ne [lrange $state 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    }
  }
  return $changes
}

proc report_cell_changes {stage changes} {
  set counts [lmap group {added removed resized moved} {string cat [llength [dict get $changes $group]] " $group"}]
  puts "ECO $stage: cells [join $counts {, }]"
  foreach group {added removed resized moved} {
    if {[llength [dict get $changes $group]] > 0} {
      error "ECO $stage: cells $group, first [lindex [dict get $changes $group] 0]"
    }
  }
}
