# Clock muxes at the south centre, each just inside its clock pin

set block [ord::get_db_block]
set core [$block getCoreArea]

foreach port $::env(CTE_TREE_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock entry: no port $port"
  }

  # The port's only load is the mux of its tree
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock entry: $port has [llength $loads] loads, expected its clock mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  if {![string match *_clock_mux.* [$mux getName]]} {
    error "clock entry: $port reaches [$mux getName], not a clock mux"
  }

  # Centred on the pin in the first row; legalization finds the nearest free sites
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {$pin_x - [[$mux getMaster] getWidth] / 2}]
  $mux setLocation $x [$core yMin]
  $mux setPlacementStatus PLACED
  puts [format "Clock entry: %s at %.3f um under %s" [$mux getName] [expr {$x / double([$block getDbUnitsPerMicron])}] $port]
}
