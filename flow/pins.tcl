# Pin placement from the pin-order file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

set order_file [open $::env(CTE_PIN_ORDER)]
set placed 0
array set last_x {}
while {[gets $order_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 4} {
    error "pin order: cannot read '$line'"
  }
  lassign $line edge position layer_name port
  if {[$block findBTerm $port] eq "NULL"} {
    error "pin order: $port is not a port of [$block getName]"
  }
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]

  # Nearest track of the pin's layer
  lassign [$grid getGridPatternX 0] origin count step
  set wanted [expr {($core_left + $position * $core_width) * $dbu}]
  set index [expr {max(0, min($count - 1, round(($wanted - $origin) / double($step))))}]
  set best [expr {$origin + $index * $step}]
  set key $edge/$layer_name
  if {[info exists last_x($key)] && $best - $last_x($key) < [$layer getPitchX]} {
    error "pin order: $port is less than a track from its neighbour on $layer_name"
  }
  set last_x($key) $best

  switch $edge {
    south { set y [$die yMin] }
    north { set y [$die yMax] }
    default { error "pin order: unknown edge $edge for $port" }
  }
  place_pin -pin_name $port -layer $layer_name -location [list [expr {$best / double($dbu)}] [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
  incr placed
}
close $order_file

# Every port must come from the file
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      error "pin order: [$bterm getName] has no place in $::env(CTE_PIN_ORDER)"
    }
  }
}
puts "Placed $placed pins from $::env(CTE_PIN_ORDER)"
