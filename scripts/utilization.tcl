# The outline that RTL freeze fixed, and the flow settings that sized it (scripts/frozen_outline.tcl),
# with the utilization of the final layout's netlist in it as figures

read_db $::env(ODB)
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] frozen_outline.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Cells of the layout: standard cells with the taps, but without fill and decaps, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK* { set macro_area [expr {$macro_area + [area_um2 $master]}] }
    CORE_SPACER { }
    CORE* { set cell_area [expr {$cell_area + [area_um2 $master]}] }
  }
}
set layout_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The floorplan was sized from the synthesized cells and macros, so they are counted again from
# the synthesis netlist, with the areas of this database's masters.
set floorplan_area 0.0
set instances 0
set unknown {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell_name]} {
    continue
  }
  if {$cell_name in {module input output inout wire assign}} {
    continue
  }
  set master [$db findMaster $cell_name]
  if {$master eq "NULL"} {
    lappend unknown $cell_name
    continue
  }
  set floorplan_area [expr {$floorplan_area + [area_um2 $master]}]
  incr instances
}
close $netlist
if {[llength $unknown] > 0 || $instances == 0} {
  puts "FAIL utilization: $instances cells read from $::env(SYNTH_NETLIST), [llength $unknown] not in the\
        database, such as [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set floorplan_pct [expr {100.0 * $floorplan_area / $core_area}]

# The spare cells come after synthesis, so they are reported on top of the floorplan's figure
set spare_area 0.0
set spares [spare_cells]
foreach item $spares {
  set spare_area [expr {$spare_area + [area_um2 [[lindex $item 0] getMaster]]}]
}
set spare_pct [expr {100.0 * ($floorplan_area + $spare_area) / $core_area}]

puts [format "Outline: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %.1f um2" [expr {[$die dx] / $dbu}] \
        [expr {[$die dy] / $dbu}] $aspect [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
puts [format "Floorplan: %d synthesized cells and macros, %.1f um2, %.2f%% of the core" $instances $floorplan_area \
        $floorplan_pct]
puts [format "Floorplan: with %d spare cells of %.1f um2 added, %.1f um2, %.2f%% of the core" [llength $spares] \
        $spare_area [expr {$floorplan_area + $spare_area}] $spare_pct]
puts [format "Layout: standard cells %.1f um2 and macros %.1f um2, %.2f%% of the core" $cell_area $macro_area $layout_pct]

# The rows' site gives the grid of the core
set row [lindex [$block getRows] 0]
set site [$row getSite]
set failures [frozen_outline_failures [flow_settings $::env(CONFIG)] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
                [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {[$site getWidth] / $dbu}] \
                [expr {[$site getHeight] / $dbu}]]
if {[llength $failures] > 0} {
  puts "FAIL utilization: [join $failures {, }]"
  exit 1
}
puts [format "PASS utilization: die %.3f x %.3f um (%.3f:1), the outline sized at %s%% from the frozen synthesis;\
              floorplan %.2f%%, %.2f%% with the spares, layout %.2f%%" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
              $aspect $frozen_utilization $floorplan_pct $spare_pct $layout_pct]
