# Hold cells of one mode at one corner, each with the slack and cause of its worst hold path

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file delete $out

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spares.tcl]
set missing [missing_liberty]
if {[llength $missing] > 0} {
  puts "FAIL hold buffers $mode $corner: no Liberty cell for [llength $missing] masters, such as [lrange $missing 0 4]"
  exit 1
}
set parasitics [load_parasitics]

# Port delays count from the mean arrival of the built tree, so the parasitics come first
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Standard-cell area and hold cells. A spare hold cell counts as one only once an ECO has
# connected it, and an idle one is listed apart, so that the table gives both shares. A spare
# that an ECO connected is a functional cell, and a connected spare hold cell is timed and
# given its cause like any other hold cell.
set idle [dict create]
foreach inst [idle_spares] {
  dict set idle $inst 1
}
set cell_area 0.0
set spare_area 0.0
set used_spares 0
set used_spare_area 0.0
set hold_cells {}
set spare_hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[dict exists $idle $inst]} {
    set spare_area [expr {$spare_area + [area_um2 $master]}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr used_spares
    set used_spare_area [expr {$used_spare_area + [area_um2 $master]}]
  }
  # The resizer names the cells that it adds for hold holdN. It also sizes some port and
  # repair buffers to the kit's hold cells, and those count as hold cells too.
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[1-4]xp67_} [$master getName]]} {
    if {[dict exists $idle $inst]} {
      lappend spare_hold_cells $inst
    } else {
      lappend hold_cells $inst
    }
  }
}

proc on_sram {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"}]
}

# Cause of one hold path, first match in this order
proc path_cause {path_end} {
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set startpoint [get_property $path_end startpoint]
  set endpoint [get_property $path_end endpoint]
  set start_port [expr {[get_ports -quiet [get_full_name $startpoint]] ne ""}]
  set end_port [expr {[get_ports -quiet [get_full_name $endpoint]] ne ""}]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    return cross-domain
  }
  if {[on_sram $startpoint] || [on_sram $endpoint]} {
    return sram
  }
  if {!$end_port} {
    set end_cell [get_property [get_cells -of_objects $endpoint] ref_name]
    # Synthesis bars latches, so every latch is a lockup latch of the scan chains
    if {([string match SDF* $end_cell] && [get_property $endpoint lib_pin_name] eq "SI")
        || [regexp {^(DHL|DLL)} $end_cell]} {
      return scan
    }
  }
  if {$start_port || $end_port} {
    return port
  }
  return register
}

# One line per hold cell, written under a temporary name so that a crash leaves no file
set ps_per_unit [expr {[sta::unit_scale time] * 1e12}]
set timed 0
set lines {}
foreach inst $hold_cells {
  set name [$inst getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst ""
  foreach path_end [find_timing_paths -through $output -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    set slack -
    set cause untimed
  } else {
    set slack [format %.3f [expr {[get_property $worst slack] * $ps_per_unit}]]
    set cause [path_cause $worst]
    incr timed
  }
  set master [$inst getMaster]
  lappend lines [format "cell %s %s %s %s %.5f" $name $slack $cause [$master getName] [area_um2 $master]]
}
foreach inst $spare_hold_cells {
  set master [$inst getMaster]
  lappend lines [format "cell %s - spare %s %.5f" [$inst getName] [$master getName] [area_um2 $master]]
}

set file [open $out.part w]
puts $file "session $mode $corner"
puts $file "database [file normalize $::env(ODB)]"
puts $file "parasitics $parasitics"
puts $file [format "cell_area %.5f" $cell_area]
puts $file [format "spare_area %.5f" $spare_area]
puts $file [format "used_spares %d %.5f" $used_spares $used_spare_area]
if {[llength $lines] > 0} {
  puts $file [join $lines \n]
}
puts $file "end [llength $lines]"
close $file
file rename -force $out.part $out

set used_spare_hold 0
foreach inst $hold_cells {
  if {[string match spare_* [$inst getName]]} {
    incr used_spare_hold
  }
}
puts "Hold buffers $mode $corner: [llength $hold_cells] hold cells, $timed of them on a timed hold path,\
      [llength $spare_hold_cells] idle spare hold cells, parasitics $parasitics"
puts "Hold buffers $mode $corner: $used_spares spare cells connected by an ECO count as functional,\
      $used_spare_hold of them hold cells among the [llength $hold_cells]"
