# Core and die at a 2:1 outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The die is twice as wide as it is high, with the same margin on all sides. Its height came from
# the synthesized area at CTE_UTILIZATION when the RTL was frozen, and the outline has been kept
# since, so later netlists are placed in CTE_DIE_HEIGHT.
set margin $::env(CTE_CORE_MARGIN)
if {[info exists ::env(CTE_DIE_HEIGHT)]} {
  set die_height $::env(CTE_DIE_HEIGHT)
  set core_height [expr {$die_height - 2.0 * $margin}]
} else {
  set core_target [expr {($cell_area + $macro_area) / ($::env(CTE_UTILIZATION) / 100.0)}]
  set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
}
set die_width [expr {2.0 * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] \
                        [expr {$margin + $core_height}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
