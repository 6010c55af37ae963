# Read-back of the routed netlist, its SPEF and one mode's SDC, as chip-level timing reads them
set top $::env(TOP)
set record [open $::env(RECORD) a]
proc note {text} {
  puts $::record $text
  puts $text
}

# Every warning or error that a read prints is a failure of that view
proc complaints {log} {
  set found {}
  foreach line [split $log \n] {
    if {[regexp -nocase {warning|error|not found} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

proc plural {count noun} {
  expr {$count == 1 ? "$count $noun" : "$count ${noun}s"}
}

set failed 0
proc verdict {view failures summary} {
  foreach failure [lrange $failures 0 19] {
    note "  $view: $failure"
  }
  if {[llength $failures] > 20} {
    note "  $view: ... [expr {[llength $failures] - 20}] more"
  }
  if {[llength $failures] == 0} {
    note "$view: PASS $summary"
  } else {
    note "$view: FAIL [plural [llength $failures] problem], the first: [lindex $failures 0]"
    set ::failed 1
  }
}

# An output that the netlist leaves unconnected has the net NULL, and one on a net of its own
# has no load
proc drives_nothing {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 1
  }
  expr {[llength [get_pins -quiet -of_objects $net]] == 1 && [get_ports -quiet -of_objects $net] eq ""}
}

# Kit views of the slow corner, whose own warnings are not the hand-off's
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Netlist
set failures {}
if {[catch {tee -quiet -variable link_log [list read_verilog $::env(NETLIST)]} message]} {
  set link_log ""
  lappend failures "read_verilog: $message"
}
if {[catch {tee -quiet -variable log [list link_design $top]} message]} {
  lappend failures "link_design: $message"
} else {
  append link_log $log
}
lappend failures {*}[complaints $link_log]
if {[catch {get_cells *} cells] || [catch {get_ports *} ports]} {
  verdict netlist [concat $failures [list "no linked design"]] ""
  exit 1
}
set width [dict create]
set directions [dict create]
foreach port $ports {
  set name [get_full_name $port]
  dict set directions $name [get_property $port direction]
  set bus [expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : $name}]
  dict incr width $bus
}
set buses 0
dict for {bus count} $width {
  if {$count > 1} {
    incr buses
  }
}
set without_cell 0
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq ""} {
    incr without_cell
  }
}
if {$without_cell > 0} {
  lappend failures "$without_cell instances have no Liberty cell"
}
if {[info exists ::env(PORTS)]} {
  note "netlist: read [file tail $::env(NETLIST)] with the kit's LEFs and [llength $::env(LIBS)] SS libraries"
  set output [open $::env(PORTS) w]
  dict for {name direction} $directions {
    puts $output "$name $direction"
  }
  close $output
  verdict netlist $failures "[llength $cells] instances, [dict size $directions] port bits in [dict size $width] ports ($buses buses), linked with no warning"
}

# Parasitics
if {[info exists ::env(SPEF)]} {
  note "spef: read [file tail $::env(SPEF)] onto the netlist"
  set failures {}
  if {[catch {tee -quiet -variable spef_log [list read_spef $::env(SPEF)]} message]} {
    set spef_log ""
    lappend failures "read_spef: $message"
  }
  lappend failures {*}[complaints $spef_log]
  # Outputs that drive nothing (spare carry outputs, unused SRAM data bits) have no wire to annotate
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set open_outputs 0
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> listed names partial]} {
    lappend failures "report_parasitic_annotation gave no counts of unannotated drivers"
  } else {
    set missing {}
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend failures "unannotated driver $name is not in the netlist"
        continue
      }
      if {[drives_nothing $pin]} {
        incr open_outputs
      } else {
        lappend missing $name
      }
    }
    if {$partial > 0} {
      lappend failures "$partial drivers partially annotated"
    }
    if {$open_outputs + [llength $missing] != $listed} {
      lappend failures "report_parasitic_annotation counts $listed unannotated drivers, [expr {$open_outputs + [llength $missing]}] read"
    }
    if {[llength $missing] > 0} {
      lappend failures "[llength $missing] connected drivers without parasitics, such as [lrange $missing 0 2]"
    }
  }
  verdict spef $failures "every connected driver annotated ($open_outputs open outputs skipped), no warning"
}

# Constraints of one mode
if {[info exists ::env(SDC)]} {
  set view "sdc_$::env(MODE)"
  note "$view: read [file tail $::env(SDC)] onto the netlist"
  set failures {}
  if {[catch {tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]} message]} {
    set sdc_log ""
    lappend failures "read_sdc: $message"
  }
  lappend failures {*}[complaints $sdc_log]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    lappend failures "no clock defined"
  }
  set input_file [open $::env(SDC)]
  set commands 0
  while {[gets $input_file line] >= 0} {
    if {[regexp {^[a-z_]+ } $line]} {
      incr commands
    }
  }
  close $input_file
  verdict $view $failures "$commands commands, clocks [join $clocks {, }], every name found"
}

close $record
exit $failed
