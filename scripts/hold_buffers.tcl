# Hold buffers by cause, as a share of the standard-cell area

set limit_pct 8.0
set causes {cross-domain sram scan port other}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] timing.tcl]
set missing [missing_liberty]
if {[llength $missing] > 0} {
  puts "FAIL hold buffers: no Liberty cell for [llength $missing] masters, such as [lrange $missing 0 4]"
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

# Standard-cell area: logic cells and ties, without taps, fill and decaps
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  # The resizer names every buffer that it adds for hold holdN
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  puts "FAIL hold buffers: none named holdN in $::env(ODB), so hold repair has not run or names them otherwise"
  exit 1
}

# The cause is read from the worst hold path through the buffer, in the order of the list above
foreach cause $causes {
  set count($cause) 0
  set area($cause) 0.0
}
set unconstrained 0
foreach inst $hold_buffers {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst ""
  foreach path_end [find_timing_paths -through $output -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    set cause other
    incr unconstrained
  } else {
    set launch [get_property $worst startpoint_clock]
    set capture [get_property $worst endpoint_clock]
    set launch [expr {$launch eq "" ? "" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "" : [get_name $capture]}]
    set endpoint [get_property $worst endpoint]
    set end_cell ""
    set end_pin ""
    if {[get_ports -quiet [get_full_name $endpoint]] eq ""} {
      set end_cell [get_property [get_cells -of_objects $endpoint] ref_name]
      set end_pin [get_property $endpoint lib_pin_name]
    }
    set startpoint [get_property $worst startpoint]
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
      set cause cross-domain
    } elseif {$end_cell eq "fakeregfile_128x64"} {
      set cause sram
    } elseif {([string match SDF* $end_cell] && $end_pin eq "SI") || [regexp {^(DHL|DLL)} $end_cell]} {
      # Synthesis bars latches, so every latch is a lockup latch of the scan chains
      set cause scan
    } elseif {[get_ports -quiet [get_full_name $startpoint]] ne ""} {
      set cause port
    } else {
      set cause other
    }
  }
  incr count($cause)
  set area($cause) [expr {$area($cause) + [area_um2 [$inst getMaster]]}]
}

# Hand-off table
set lines {}
lappend lines [format "%-13s %7s %10s %8s" cause count area_um2 share_pct]
set total_count 0
set total_area 0.0
foreach cause $causes {
  lappend lines [format "%-13s %7d %10.2f %8.2f" $cause $count($cause) $area($cause) \
                   [expr {100.0 * $area($cause) / $cell_area}]]
  incr total_count $count($cause)
  set total_area [expr {$total_area + $area($cause)}]
}
set share_pct [expr {100.0 * $total_area / $cell_area}]
lappend lines [format "%-13s %7d %10.2f %8.2f" total $total_count $total_area $share_pct]
lappend lines [format "Standard-cell area %.2f um2, %s corner, parasitics %s" $cell_area $::env(CORNER) $parasitics]
if {$unconstrained > 0} {
  lappend lines "$unconstrained hold buffers lie on no timed path and are counted as other"
}
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report [join $lines \n]
  close $report
}

set verdict [expr {$share_pct < $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s hold buffers: %d cells, %.2f um2, %.2f%% of standard-cell area (limit under %.0f%%)" $verdict \
        $total_count $total_area $share_pct $limit_pct]
exit [expr {$verdict ne "PASS"}]
