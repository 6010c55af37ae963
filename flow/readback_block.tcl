# Read-back of the block's LEF and one corner's Liberty, as a chip top reads them
set top $::env(TOP)
set corner $::env(CORNER)
set views $::env(VIEWS)
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supplies {VDD power VSS ground}

# Clock-to-output arcs whose delay must fall from SS to TT to FF
set probes {reg_ack cfg_clk res_valid cap_clk}
set probe_period 10000

set record [open $::env(RECORD) a]
proc note {text} {
  puts $::record $text
  puts $text
}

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

# Differences between two {name direction} dicts, at most a few of each kind
proc compare {what ours theirs} {
  set only_ours {}
  set only_theirs {}
  set direction {}
  dict for {name value} $ours {
    if {![dict exists $theirs $name]} {
      lappend only_ours $name
    } elseif {[dict get $theirs $name] ne $value} {
      lappend direction "$name $value/[dict get $theirs $name]"
    }
  }
  dict for {name value} $theirs {
    if {![dict exists $ours $name]} {
      lappend only_theirs $name
    }
  }
  lassign $what mine other
  set found {}
  if {[llength $only_ours] > 0} {
    lappend found "[plural [llength $only_ours] pin] in the $mine but not the $other: [lrange $only_ours 0 4]"
  }
  if {[llength $only_theirs] > 0} {
    lappend found "[plural [llength $only_theirs] pin] in the $other but not the $mine: [lrange $only_theirs 0 4]"
  }
  if {[llength $direction] > 0} {
    lappend found "[plural [llength $direction] pin] with another direction ($mine/$other): [lrange $direction 0 4]"
  }
  return $found
}

# Bus widths of {name direction} pins, by the name before the index
proc widths {pins} {
  set width [dict create]
  dict for {name direction} $pins {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict incr width $base
    }
  }
  return $width
}

# Ports of the routed netlist, as its own read-back listed them
set netlist_pins [dict create]
set input [open $::env(PORTS)]
while {[gets $input line] >= 0} {
  lassign $line name direction
  dict set netlist_pins $name $direction
}
close $input
if {[dict size $netlist_pins] == 0} {
  verdict "liberty_$corner" [list "no ports in $::env(PORTS)"] ""
  exit 1
}

# LEF
set lef_failures {}
read_lef $::env(TECH_LEF)
if {[catch {tee -quiet -variable log [list read_lef $::env(LEF)]} message]} {
  set log ""
  lappend lef_failures "read_lef: $message"
}
lappend lef_failures {*}[complaints $log]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  verdict lef [concat $lef_failures [list "no macro $top in [file tail $::env(LEF)]"]] ""
  exit 1
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width_um [expr {[$master getWidth] / $dbu}]
set height_um [expr {[$master getHeight] / $dbu}]

set lef_pins [dict create]
set lef_geometry [dict create]
set lef_supplies [dict create]
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [string tolower [$mterm getSigType]]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      lappend pin_shapes [list $name $use {*}[lindex $shapes end]]
    }
  }
  if {[llength $shapes] == 0} {
    lappend lef_failures "pin $name has no shape"
  }
  if {$use in {power ground}} {
    dict set lef_supplies $name $use
  } else {
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    dict set lef_geometry $name $shapes
  }
}
lappend lef_failures {*}[compare {LEF netlist} $lef_pins $netlist_pins]
if {[lsort -stride 2 $lef_supplies] ne [lsort -stride 2 $supplies]} {
  lappend lef_failures "supply pins {$lef_supplies}, expected {$supplies}"
}
set obstructed {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set obstructed [lsort -unique $obstructed]
foreach layer $signal_layers {
  if {$layer ni $obstructed} {
    lappend lef_failures "no obstruction on $layer"
  }
}

# Side of each signal pin, and its place along that side
set sides [dict create]
dict for {name shapes} $lef_geometry {
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set along [expr {($x0 + $x1) / 2}]
  if {$y0 <= 0.0} {
    set side south
  } elseif {$y1 >= $height_um} {
    set side north
  } elseif {$x0 <= 0.0} {
    set side west
    set along [expr {($y0 + $y1) / 2}]
  } elseif {$x1 >= $width_um} {
    set side east
    set along [expr {($y0 + $y1) / 2}]
  } else {
    lappend lef_failures "pin $name lies inside the block at ($x0, $y0)"
    continue
  }
  dict lappend sides $side [list $name $layer $along]
}
set side_counts {}
foreach side {south north west east} {
  if {[dict exists $sides $side]} {
    lappend side_counts "[llength [dict get $sides $side]] $side"
  }
}

if {[info exists ::env(LEF_PINS)]} {
  set output [open $::env(LEF_PINS) w]
  puts $output "size $width_um $height_um"
  foreach shape $pin_shapes {
    puts $output [join $shape " "]
  }
  close $output
}

# Liberty
set lib_failures {}
if {[catch {tee -quiet -variable log [list read_liberty $::env(LIBERTY)]} message]} {
  set log ""
  lappend lib_failures "read_liberty: $message"
}
lappend lib_failures {*}[complaints $log]
set cell [lindex [get_lib_cells -quiet $::env(LIBRARY)/$top] 0]
if {$cell eq ""} {
  verdict "liberty_$corner" [concat $lib_failures [list "no cell $::env(LIBRARY)/$top in [file tail $::env(LIBERTY)]"]] ""
  exit 1
}
set lib_pins [dict create]
set lib_widths [dict create]
set lib_supplies [dict create]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    dict set lib_supplies [$port name] [sta::liberty_port_direction $port]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [$member name] [sta::liberty_port_direction $member]
      dict incr lib_widths [$port name]
    }
    $members finish
  } else {
    dict set lib_pins [$port name] [sta::liberty_port_direction $port]
  }
}
$ports finish
lappend lib_failures {*}[compare {Liberty netlist} $lib_pins $netlist_pins]
lappend lib_failures {*}[compare {Liberty LEF} $lib_pins $lef_pins]
foreach {other pins} [list netlist $netlist_pins LEF $lef_pins] {
  set other_widths [widths $pins]
  foreach bus [lsort -unique [concat [dict keys $lib_widths] [dict keys $other_widths]]] {
    set ours [expr {[dict exists $lib_widths $bus] ? [dict get $lib_widths $bus] : 0}]
    set theirs [expr {[dict exists $other_widths $bus] ? [dict get $other_widths $bus] : 0}]
    if {$ours != $theirs} {
      lappend lib_failures "bus $bus is $ours bits wide in the Liberty and $theirs in the $other"
    }
  }
}
if {[lsort -stride 2 $lib_supplies] ne [lsort -stride 2 $supplies]} {
  lappend lib_failures "supply pins {$lib_supplies}, expected {$supplies}"
}

# A top that ties every port of the routed netlist to the block's pin of the same name
set buses [dict create]
dict for {name direction} $netlist_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper $::env(WORK)/${top}_top_$corner.v
set output [open $wrapper w]
puts $output "module ${top}_top ([join [dict keys $buses] {, }]);"
dict for {name indices} $buses {
  set range ""
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $output "  [dict get $bus_direction $name] $range$name;"
}
puts $output "  $top u_block ([join [lmap name [dict keys $buses] {string cat .$name ( $name )}] {, }]);"
puts $output "endmodule"
close $output

set link_failures {}
if {[catch {tee -quiet -variable log [list read_verilog $wrapper]} message]
    || [catch {tee -quiet -variable link_log [list link_design ${top}_top]} message]} {
  lappend link_failures "link of [file tail $wrapper]: $message"
} else {
  lappend link_failures {*}[complaints "$log\n$link_log"]
  set open_pins {}
  foreach iterm [[[ord::get_db_block] findInst u_block] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$mterm getName]
    }
  }
  if {[llength $open_pins] > 0} {
    lappend link_failures "[plural [llength $open_pins] "block pin"] left open in the top: [lrange $open_pins 0 4]"
  }
}

# Clock-to-output delays of the model with no load. The clocks are propagated, because with
# ideal clocks the model leaves its own tree out of the arc.
set probe_values {}
if {[llength $link_failures] == 0} {
  foreach {output clock} $probes {
    create_clock -name probe_$clock -period $probe_period [get_ports $clock]
    set_output_delay 0 -clock probe_$clock [get_ports $output]
  }
  set_propagated_clock [all_clocks]
  foreach {output clock} $probes {
    set path [lindex [find_timing_paths -to [get_ports $output] -path_delay max] 0]
    if {$path eq ""} {
      lappend lib_failures "no arc from $clock to $output"
    } else {
      lappend probe_values $output [format %.1f [expr {$probe_period - [get_property $path slack]}]]
    }
  }
}

# A faster corner must give shorter delays than the slower one read back before it
if {[info exists ::env(SLOWER)] && [llength $probe_values] > 0} {
  set slower {}
  set input [open $::env(RECORD)]
  foreach line [split [read $input] \n] {
    regexp "^probe $::env(SLOWER): (.*)$" $line -> slower
  }
  close $input
  if {[llength $slower] == 0} {
    lappend lib_failures "no delays of $::env(SLOWER) in [file tail $::env(RECORD)] to compare with"
  }
  dict for {output delay} $slower {
    if {![dict exists $probe_values $output]} {
      lappend lib_failures "no delay to $output"
    } elseif {[dict get $probe_values $output] >= $delay} {
      lappend lib_failures "$output [dict get $probe_values $output] ps at $corner, not below $delay ps at $::env(SLOWER)"
    }
  }
}

if {"lef" in $views} {
  note "lef: read [file tail $::env(LEF)] with the kit's technology LEF, and linked into a top of the netlist's ports"
  note "  lef: size $width_um x $height_um um, [dict size $lef_pins] signal pins ([join $side_counts {, }]),\
        supplies [dict keys $lef_supplies], obstructions on [join $obstructed { }]"
  verdict lef [concat $lef_failures $link_failures] \
    "[dict size $lef_pins] pins match the netlist's ports in name and direction, every one tied in the top"
}

if {"liberty" in $views} {
  note "liberty_$corner: read [file tail $::env(LIBERTY)], library $::env(LIBRARY), as the block's timing in the same top"
  if {[llength $probe_values] > 0} {
    note "probe $corner: [join $probe_values { }]"
  }
  set bus_bits [tcl::mathop::+ 0 {*}[dict values $lib_widths]]
  set summary "[dict size $lib_pins] pins in [dict size $lib_widths] buses and [expr {[dict size $lib_pins] - $bus_bits}] scalars"
  append summary " match the LEF and the netlist in name, direction and width;"
  append summary " clock to output [join $probe_values { }] ps"
  if {[info exists ::env(SLOWER)]} {
    append summary ", each below $::env(SLOWER)"
  }
  verdict "liberty_$corner" [concat $lib_failures $link_failures] $summary
}

# Pin order along each side, against the file that the generator writes
if {"pin_order" in $views} {
  note "pin_order: read [file tail $::env(PIN_ORDER)] against the LEF's pin positions"
  set order_failures {}
  set expected [dict create]
  set input [open $::env(PIN_ORDER)]
  set line_number 0
  while {[gets $input line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(south|north|west|east) (\S+) (M\d+) (\S+)$} $line -> side position layer name]} {
      lappend order_failures "line $line_number not understood: $line"
      continue
    }
    dict lappend expected $side [list $name $layer]
  }
  close $input
  set checked {}
  foreach side [lsort -unique [concat [dict keys $expected] [dict keys $sides]]] {
    set placed {}
    if {[dict exists $sides $side]} {
      set placed [lmap pin [lsort -real -index 2 [dict get $sides $side]] {lrange $pin 0 1}]
    }
    set wanted [expr {[dict exists $expected $side] ? [dict get $expected $side] : {}}]
    if {[llength $placed] != [llength $wanted]} {
      lappend order_failures "$side: [llength $placed] pins in the LEF, [llength $wanted] in the file"
    }
    set direction [expr {$side in {south north} ? "west to east" : "south to north"}]
    set count 0
    foreach ours $placed theirs $wanted {
      incr count
      if {$ours ne $theirs} {
        lappend order_failures "$side pin $count from the [lindex $direction 0] end is [join $ours { on }] in the LEF,\
                                [join $theirs { on }] in the file"
        break
      }
    }
    lappend checked "[llength $placed] $side $direction"
  }
  verdict pin_order $order_failures "[join $checked {, }] in the file's order and on its layers"
}

close $record
exit $failed
