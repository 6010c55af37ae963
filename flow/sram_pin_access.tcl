# SRAM pin access

# The SRAM's signal pins are 24 nm squares on M4 at its edge, 24 nm short of its M4 supply
# stripes. Where an M5 track crosses that pin column, the router enters a pin through a V4
# via whose M4 enclosure reaches the stripe, which left over 1,700 spacing faults and shorts
# at the SRAMs whose pin column lies on an M5 track. A V4 blockage from the edge to the
# stripes makes the router enter every pin along M4 from the channel instead. The final DEF
# leaves the blockages out.
set block [ord::get_db_block]
set v4 [[[ord::get_db] getTech] findLayer V4]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }

  # Depth of the pin column, in the SRAM's own coordinates: up to its first M4 supply shape
  set depth [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set depth [expr {min($depth, [$box xMin])}]
        }
      }
    }
  }

  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set x0 [$box xMin]; set x1 [expr {[$box xMin] + $depth}] }
    MY { set x0 [expr {[$box xMax] - $depth}]; set x1 [$box xMax] }
    default { error "sram pin access: [$inst getName] is [$inst getOrient], expected R0 or MY" }
  }
  odb::dbObstruction_create $block $v4 $x0 [$box yMin] $x1 [$box yMax]
  incr blocked
}
puts "SRAM pin access: V4 blocked over the pin columns of $blocked SRAMs"
