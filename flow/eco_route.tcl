# ECO, route: the unwired nets routed again, with every cell and the fill in place

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_unwire.odb $::env(CTE_ECO_START).sdc
source [file join [file dirname [info script]] eco_records.tcl]

set block [ord::get_db_block]
set record $::env(CTE_ECO_RECORD)
set out $::env(RESULTS_DIR)/5_3_eco_route.odb
file delete $out

set file [open $record/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file

# The route times its nets against the built trees
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Routing set-up of the flow's stages: global routing capacity, and the SRAM pin-access
# blockages, which the final database keeps
source [file join [file dirname [info script]] grt_setup.tcl]
set v4_blockages 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
    incr v4_blockages
  }
}
if {$v4_blockages == 0} {
  source [file join [file dirname [info script]] sram_pin_access.tcl]
}

# The detailed router moves the wires of other nets to make way, 92 of them for the first change
# list, and dont_touch does not keep them. It leaves the wires of special nets as they are, so
# every other signal net is special while the changed nets are routed.
set held {}
foreach net [$block getNets] {
  if {[$net getName] ni $names && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}

# The pins changed and the wires went in earlier sessions, outside this incremental session.
# The router still takes them, because it routes every net that has no wire.
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach net $held {
  $net clearSpecial
}

# Violations of the whole layout once every net is a signal net again, opens and unrouted nets
set drc_report $::env(REPORTS_DIR)/5_3_eco_check_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "ECO route: no violation counted in the non-empty $drc_report"
}
source $::env(CTE_ECO_WIRING_CHECK)
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# Cells and wires against the start
set start_cells [read_records $record/start_cells.txt]
set end_cells [cell_states $block]
set start_wires [read_records $record/start_wires.txt]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
foreach name [dict keys $start_wires] {
  if {[$block findNet $name] eq "NULL"} {
    lappend rerouted $name
  }
}
set neighbours [lmap name $rerouted {expr {$name in $names ? [continue] : $name}}]
set file [open $record/rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

puts "ECO route: [dict size $start_cells] cells before, [dict size $end_cells] after"
puts "ECO route: [llength $names] nets with changed pins, [llength $held] other nets held, [llength $rerouted] nets rerouted, [llength $neighbours] of them neighbours"
puts "ECO route: $violations routing violations, $wiring_faults wiring faults, [llength $unrouted] changed nets without a wire"
report_cell_changes route [cell_changes $start_cells $end_cells]
if {$violations > 0 || $wiring_faults > 0 || [llength $unrouted] > 0} {
  write_db $::env(RESULTS_DIR)/5_3_eco_route-failed.odb
  error "ECO route: the changed nets are not routed clean, see 5_3_eco_route-failed.odb"
}

write_db $out
