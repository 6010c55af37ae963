# ECO 1 on the routed 1.0 database: the record-kind mask. The edit pass applies the change list
# to the 1.0 database; the repair pass mends the timing of the routed edit with its own
# extracted parasitics. Each pass routes only the nets that it changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CTE_ECO_START).odb $::env(CTE_ECO_START).sdc
source [file join [file dirname [info script]] hold_repair.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set pass $::env(CTE_ECO_PASS)

set db [ord::get_db]
set block [ord::get_db_block]
set record $::env(CTE_ECO_RECORD)
file mkdir $record

# The start's parasitics time every net that the pass leaves alone. One extraction serves all
# corners.
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(CTE_ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Start state: every cell's master and place
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# New cells start at the middle of the placed cells that they connect to. Cells that only meet
# other new cells follow in later passes.
proc place_new_cells {cells} {
  for {set round 0} {$round < 8} {incr round} {
    set waiting 0
    foreach inst $cells {
      if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        incr waiting
        continue
      }
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
    if {$waiting == 0} {
      break
    }
  }
  if {$waiting > 0} {
    error "ECO: $waiting new cells meet no placed cell"
  }

  # Chains of new cells start bunched at their ends, so each new cell then moves to the middle
  # of all the cells it meets, new ones included, a few times over. Nets of many pins (clock,
  # scan enable, resets) do not pull.
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      }
    }
  }
}

# Legalization moves only cells that are new or that changed size; the rest are locked
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lindex [dict get $::start $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Where a scan chain goes next from a flop
proc chain_link {flop} {
  set output [[$flop findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] getName] ne [$flop getName]} {
      return $iterm
    }
  }
  return ""
}

remove_fillers
set start [cell_state]
global_route -start_incremental

set touched {}
if {$pass eq "edit"} {
  # Change list
  set scan_flops {}
  set removed 0
  set changes [open $::env(CTE_ECO_CHANGES)]
  while {[gets $changes line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
      cell {
        lassign $words - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "ECO: no master $master_name for $name"
        }
        odb::dbInst_create $block $master $name
      }
      net {
        odb::dbNet_create $block [lindex $words 1]
      }
      connect {
        lassign $words - name pin net_name
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          error "ECO: no cell $name or net $net_name"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          lappend touched [$old getName]
          $iterm disconnect
        }
        $iterm connect $net
        lappend touched $net_name
      }
      scan {
        lappend scan_flops [$block findInst [lindex $words 1]]
      }
      remove {
        set inst [$block findInst [lindex $words 1]]
        if {$inst eq "NULL"} {
          error "ECO: no cell [lindex $words 1] to remove"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      default {
        error "ECO: unread change: $line"
      }
    }
  }
  close $changes

  # Nets left with no driver and no load go with the removed cells
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  place_new_cells $new_cells
  global_connect
  legalize

  # Scan: the mask flops join the chain at the settings register nearest to them, between it and
  # the next settings register, and take its clock leaf and scan enable
  set settings {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(check_en|t_|base_lat|slack|timeout|bank_lsb|row_lsb|seed)} [$inst getName]]
        && [lsearch -exact $scan_flops $inst] < 0} {
      set next [chain_link $inst]
      if {$next ne "" && [regexp {^SDF} [[[$next getInst] getMaster] getName]]
          && [string match u_regs.* [[$next getInst] getName]]} {
        lappend settings $inst
      }
    }
  }
  if {[llength $scan_flops] > 0} {
    if {[llength $settings] == 0} {
      error "ECO: no settings register with a settings register after it on a chain"
    }
    lassign [[lindex $scan_flops 0] getLocation] x0 y0
    set anchor [lindex [lsort -real -index 1 [lmap inst $settings {
      lassign [$inst getLocation] x y
      list $inst [expr {abs($x - $x0) + abs($y - $y0)}]
    }]] 0 0]
    set next_si [chain_link $anchor]
    set clock_net [[$anchor findITerm CLK] getNet]
    set enable_net [[$anchor findITerm SE] getNet]

    # Order the new flops by distance along a path from the anchor
    set order {}
    set left $scan_flops
    set here $anchor
    while {[llength $left] > 0} {
      lassign [$here getLocation] hx hy
      set nearest [lindex [lsort -real -index 1 [lmap inst $left {
        lassign [$inst getLocation] x y
        list $inst [expr {abs($x - $hx) + abs($y - $hy)}]
      }]] 0 0]
      lappend order $nearest
      set left [lsearch -all -inline -not -exact $left $nearest]
      set here $nearest
    }
    set previous [[$anchor findITerm QN] getNet]
    foreach flop $order {
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $next_si disconnect
    $next_si connect $previous
    lappend touched [$clock_net getName] [$enable_net getName] [[[$anchor findITerm QN] getNet] getName] [$previous getName]
    puts "ECO scan: [llength $order] flops after [$anchor getName], before [[$next_si getInst] getName], clock [$clock_net getName]"
  }
}

# Timing and hold repair at every corner, with the flow's hold cells, then legalization again.
# Unchanged nets keep their extracted parasitics, so repair sees the paths that the ECO
# changed. Its hold margin is the ECO's own, just under 0: at 0 and above, repair also pads 1.0
# paths that meet hold narrowly, some hundred of them, which sign-off passed as they are.
set ::env(HOLD_SLACK_MARGIN) $::env(CTE_ECO_HOLD_MARGIN)
if {[info exists ::env(CTE_ECO_REPAIR_HOOK)]} {
  source $::env(CTE_ECO_REPAIR_HOOK)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing_helper
legalize

# Wires of every net whose pins changed or moved are redrawn
set end [cell_state]
set moved {}
set resized {}
dict for {name state} $start {
  if {![dict exists $end $name]} {
    continue
  }
  set now [dict get $end $name]
  if {[lindex $now 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $now 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
set added [lsort [lmap name [dict keys $end] {expr {[dict exists $start $name] ? [continue] : $name}}]]
set removed_cells [lsort [lmap name [dict keys $start] {expr {[dict exists $end $name] ? [continue] : $name}}]]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $record/congestion.rpt

# Record of the cells and nets that this pass changed
foreach {group names} [list added $added removed $removed_cells resized $resized moved $moved rerouted $rerouted] {
  set file [open $record/$group.txt w]
  puts $file [join $names "\n"]
  close $file
}
puts "ECO cells: [llength $added] added, [llength $removed_cells] removed, [llength $resized] resized,\
 [llength $moved] moved; [llength $rerouted] nets to reroute"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed routing of the changed nets, with the SRAM pin-access blockages, then filler cells
set v4_blockages 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
    incr v4_blockages
  }
}
if {$v4_blockages == 0} {
  source [file join [file dirname [info script]] sram_pin_access.tcl]
}
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
