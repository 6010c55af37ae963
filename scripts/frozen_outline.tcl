# The outline that RTL freeze fixed, as the own utilization check and the CI floorplan check hold it.
#
# The plan (Floorplan): the outline is 2:1 and sized for 53% utilization, and RTL freeze fixes it
# from the frozen design's synthesis. That synthesis (commit 2ece94f, run c2) gave 6,673.9 um2 of
# cells and 2,809.0 um2 of SRAMs. flow/outline.tcl sized a 2:1 die from that area at
# CTE_UTILIZATION, with CTE_CORE_MARGIN around the core, and CTE_DIE_HEIGHT has kept that die's
# height for every later netlist since. These checks hold the settings to that sizing and the
# layout to the outline that they give. A later netlist's utilization in the outline is a figure
# that they print, not a target.

set frozen_area_um2 9482.9
set frozen_utilization 53

# export NAME = VALUE lines of a flow configuration, as a dict
proc flow_settings {file} {
  set settings [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

# Failures of the settings against the frozen sizing, and of an outline (die and core in um) against
# the settings, with the site width and row height of the rows in um. The die is 2:1 with the core
# margin on every side, and the core is a whole number of rows high and of sites wide.
proc frozen_outline_failures {settings die_width die_height core_width core_height site_width row_height} {
  set failures {}
  foreach name {CTE_UTILIZATION CTE_CORE_MARGIN CTE_DIE_HEIGHT} {
    if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
      lappend failures "settings: $name is not set to a number"
    }
  }
  if {[llength $failures] > 0} {
    return $failures
  }
  set utilization [dict get $settings CTE_UTILIZATION]
  set margin [dict get $settings CTE_CORE_MARGIN]
  set height [dict get $settings CTE_DIE_HEIGHT]
  if {$utilization != $::frozen_utilization} {
    lappend failures "settings: utilization $utilization%, the specification's $::frozen_utilization%"
  }

  # The frozen synthesis at CTE_UTILIZATION: a core of 2h + 2 margin by h, h rounded to the rows
  set core_target [expr {$::frozen_area_um2 / ($utilization / 100.0)}]
  set sized_core [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
  set sized_core [expr {round($sized_core / $row_height) * $row_height}]
  set sized_die [expr {$sized_core + 2.0 * $margin}]
  if {abs($sized_die - $height) > 0.0005} {
    lappend failures [format "settings: CTE_DIE_HEIGHT %.3f um, but the frozen synthesis (%.1f um2) at %s%%\
                              sizes a die %.3f um high" $height $::frozen_area_um2 $utilization $sized_die]
  }

  # The outline that the settings give
  set want_core_height [expr {$height - 2.0 * $margin}]
  set want_core_width [expr {floor((2.0 * $height - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
  if {abs($die_width / $die_height - 2.0) > 0.001} {
    lappend failures [format "outline %.3f:1, target 2:1" [expr {$die_width / $die_height}]]
  }
  if {abs($die_width - 2.0 * $height) > 0.0005 || abs($die_height - $height) > 0.0005} {
    lappend failures [format "outline: die %.3f x %.3f um, the settings give %.3f x %.3f um" $die_width $die_height \
                        [expr {2.0 * $height}] $height]
  }
  if {abs($core_width - $want_core_width) > 0.0005 || abs($core_height - $want_core_height) > 0.0005} {
    lappend failures [format "outline: core %.3f x %.3f um, the settings give %.3f x %.3f um" $core_width $core_height \
                        $want_core_width $want_core_height]
  }
  return $failures
}
