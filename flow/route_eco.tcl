# Post-route ECO: the last setup, hold and slew misses, repaired on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/5_4_route_eco.odb
file delete $out

# Timing on the routed wires, against the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(CTE_SDC)
set_propagated_clock [all_clocks]
proc extracted_slacks {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  puts [format "Route ECO: %s, setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $label $setup $hold $slew]
  return [list $setup $hold $slew]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# A second round mends what the first one's routing brought, such as a hold cell whose new wire
# to a far SRAM pin came out longer than the estimate it was chosen on (484 ps of slew at SS).
lassign [extracted_slacks "routed"] setup hold slew
set round 0
while {$setup < 0 || $hold < 0 || $slew > 0} {
  if {[incr round] > 2} {
    puts "Route ECO: misses left after two rounds"
    break
  }

  # Cells and connections before the round
  array unset before_master
  array unset before_pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set before_master([$inst getName]) [[$inst getMaster] getName]
    }
  }
  foreach net [$block getNets] {
    set before_pins([$net getName]) [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental

  # Slew first, then setup only where it fails, since on a routed layout the router's repair
  # would otherwise resize cells all over for area. Hold with the kit's hold cells, as in the
  # flow's stages.
  if {$slew > 0} {
    repair_design -verbose
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose {*}$::env(CTE_ECO_SETUP_OPTIONS)
  }
  if {$hold < 0} {
    set hold_cells [get_lib_cells $::env(CTE_HOLD_CELLS)]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set_dont_use $hold_cells
  }

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed are routed again
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists before_pins($name)] && $before_pins($name) eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)]} {
      incr added
    } elseif {$before_master($name) ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "Route ECO: round $round, $added cells added, $resized resized, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  lassign [extracted_slacks "round $round"] setup hold slew
}
if {$round == 0} {
  puts "Route ECO: nothing to repair"
}

write_db $out
