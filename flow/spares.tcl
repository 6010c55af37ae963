# Spare-cell groups for metal-only ECOs, placed and fixed before global placement

read_db $::env(ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[lindex [$block getRows] 0] getSpacing]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Contents of a group: cell, master, instances. Inputs on the tie-low net, the rest on tie-high.
set suffix ASAP7_75t_L
set contents {
  {inv   INVx1      2}
  {nand2 NAND2x1    2}
  {nor2  NOR2x1     1}
  {aoi22 AOI22xp5   1}
  {oai22 OAI22xp5   1}
  {xor2  XOR2xp5    1}
  {buf   BUFx4      1}
  {hb4   HB4xp67    1}
  {hb2   HB2xp67    1}
  {flop  SDFHx1     2}
  {tiehi TIEHIx1    1}
  {tielo TIELOx1    1}
}
set tied_low {inv nor2 xor2 buf hb4 hb2}
set tie_fanout_limit 16

# SRAM row and the channels between its pairs
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
              [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $macros] == 0} {
  error "spares: no macros placed"
}
set sram_bottom [[[lindex $macros 0] getBBox] yMin]
set sram_top [[[lindex $macros 0] getBBox] yMax]
set edges [list [$core xMin]]
foreach inst $macros {
  set box [$inst getBBox]
  set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
  set sram_top [expr {max($sram_top, [$box yMax])}]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set channels {}
foreach {left right} $edges {
  if {$right - $left > 4 * $dbu} {
    lappend channels [list $left $right]
  }
}

# Result port and the south port band. The band holds the flit and result registers beside
# their pins, and about as much area again in hold cells, at the placement density.
proc south_pin {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {[$box yMax] <= [$::core yMin]}]
}
set result_left [$core xMax]
set result_right [$core xMin]
set south_nets {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || ![south_pin $bterm] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match res_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set result_left [expr {min($result_left, [$box xMin])}]
    set result_right [expr {max($result_right, [$box xMax])}]
  }
  if {[$bterm getNet] ne "NULL"} {
    lappend south_nets [$bterm getNet]
  }
}
proc port_registers {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
            lappend found {*}[lmap next [[$other getNet] getITerms] {
              expr {[string match SDF* [[[$next getInst] getMaster] getName]] ? [$next getInst] : [continue]}}]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
set port_area 0
set port_count 0
foreach inst [port_registers $south_nets] {
  set master [$inst getMaster]
  set port_area [expr {$port_area + [$master getWidth] * double([$master getHeight])}]
  incr port_count
}
set band_height [expr {2.0 * $port_area / ([$core dx] * $::env(PLACE_DENSITY))}]
set band_top [expr {[$core yMin] + int(ceil($band_height / $row_height)) * $row_height}]

# Group sites: three on the centre line of each channel, then rows of a grid between the band
# and the SRAM row. Grid rows alternate 12 and 11 columns, so that columns interleave.
set sites {}
foreach channel $channels {
  set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  foreach fraction {1 3 5} {
    lappend sites [list $x [expr {$sram_bottom + $fraction * ($sram_top - $sram_bottom) / 6}] core_clk]
  }
}
set grid_groups [expr {64 - [llength $sites]}]
set grid_rows 4
set grid_bottom [expr {$band_top + $row_height}]
set grid_top [expr {$sram_bottom - 7.5 * $dbu}]
set row_columns {12 11 12 11}
if {[tcl::mathop::+ {*}$row_columns] != $grid_groups} {
  error "spares: the grid holds [tcl::mathop::+ {*}$row_columns] groups, not $grid_groups"
}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  set y [expr {$grid_bottom + ($grid_top - $grid_bottom) * $grid_row / ($grid_rows - 1)}]
  set columns [lindex $row_columns $grid_row]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + [$core dx] * ($column + 0.5) / $columns}]
    # Groups over the result port, in the two lowest rows, serve the cap_clk registers there
    set clock core_clk
    if {$grid_row < 2 && $x >= $result_left && $x <= $result_right} {
      set clock cap_clk
    }
    lappend sites [list $x $y $clock]
  }
}

# Ungated clock of each domain: the output of the clock mux behind its port
proc clock_root {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *_clock_mux.* [[$iterm getInst] getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  error "spares: no clock mux behind $port"
}
set clock_net(core_clk) [clock_root core_clk]
set clock_net(cap_clk) [clock_root cap_clk]
set scan_enable [[$block findBTerm scan_en] getNet]

# Occupied stretches of each row: fixed cells and placement blockages
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
proc occupy {row xMin xMax} {
  lappend ::occupied([$row getName]) [list $xMin $xMax]
}
foreach row [$block getRows] {
  set ::occupied([$row getName]) {}
}
foreach row [$block getRows] {
  lappend rows_at([[$row getBBox] yMin]) $row
}
foreach box $obstacles {
  foreach y [array names rows_at] {
    if {[$box yMax] > $y && [$box yMin] < $y + $row_height} {
      foreach row $rows_at($y) {
        occupy $row [$box xMin] [$box xMax]
      }
    }
  }
}

# First free stretch of WIDTH at or after X in ROW, on its sites
proc free_x {row x width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {round($x)}]
  set x [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
  while {$x + $width <= [$box xMax]} {
    set clash ""
    foreach stretch $::occupied([$row getName]) {
      if {$x < [lindex $stretch 1] && $x + $width > [lindex $stretch 0]} {
        set clash [lindex $stretch 1]
        break
      }
    }
    if {$clash eq ""} {
      return $x
    }
    set x [expr {$origin + (($clash - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
  }
  error "spares: no room for [um $width] um in row [$row getName] after [um $x] um"
}

# Create, connect and place each group in two rows around its site, half the width in each
set group 0
set spare_count 0
set spare_area 0
foreach site $sites {
  lassign $site x y clock
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set name [format g%02d $group]
  set cells {}
  foreach item $contents {
    lassign $item cell master_name count
    set master [$db findMaster ${master_name}_$suffix]
    if {$master eq "NULL"} {
      error "spares: no master ${master_name}_$suffix"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${cell}_$index]
      lappend cells [list $cell $inst]
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
      incr spare_count
    }
  }
  array unset by_cell
  foreach item $cells {
    lappend by_cell([lindex $item 0]) [lindex $item 1]
  }

  # Ties
  set high [odb::dbNet_create $block spare_${name}_high]
  set low [odb::dbNet_create $block spare_${name}_low]
  [[lindex $by_cell(tiehi) 0] findITerm H] connect $high
  [[lindex $by_cell(tielo) 0] findITerm L] connect $low

  # Flops on the domain's ungated root, so that the tree builder takes them as ordinary sinks.
  # D is tied low, so they load a constant every cycle, which the equivalence proof can pair.
  foreach flop $by_cell(flop) {
    set output [odb::dbNet_create $block [$flop getName]_qn]
    [$flop findITerm CLK] connect $clock_net($clock)
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
  }

  # Logic inputs tied, outputs open
  foreach item $cells {
    lassign $item cell inst
    if {$cell in {flop tiehi tielo}} {
      continue
    }
    set tie [expr {$cell in $tied_low ? $low : $high}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
  }
  foreach net [list $high $low] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $tie_fanout_limit} {
      error "spares: [$net getName] drives $loads inputs, over $tie_fanout_limit"
    }
  }

  # Placement: the widest cells first, split over the site's row and the one above
  set total_width 0
  foreach item $cells {
    incr total_width [[[lindex $item 1] getMaster] getWidth]
  }
  set row [row_at $x $y]
  if {$row eq ""} {
    error "spares: no row at [um $y] um for group $name"
  }
  set upper [row_at $x [expr {[[$row getBBox] yMax] + 1}]]
  set placed_width 0
  set x_start [expr {$x - $total_width / 4}]
  set next_x($row) $x_start
  set next_x($upper) $x_start
  foreach item [lsort -decreasing -command {apply {{a b} {
      expr {[[[lindex $a 1] getMaster] getWidth] - [[[lindex $b 1] getMaster] getWidth]}}}} $cells] {
    set inst [lindex $item 1]
    set width [[$inst getMaster] getWidth]
    set target [expr {$placed_width < $total_width / 2 ? $row : $upper}]
    set location [free_x $target $next_x($target) $width]
    $inst setOrient [$target getOrient]
    $inst setLocation $location [[$target getBBox] yMin]
    $inst setPlacementStatus FIRM
    occupy $target $location [expr {$location + $width}]
    set next_x($target) [expr {$location + $width}]
    incr placed_width $width
  }
  incr group
}

# Protection: the logic cells and their ties. dont_touch on an instance also bars any change to its
# pins' connections, which the scan stitching, the tree builder and hold repair must make on the
# flops, so those keep no dont_touch. Their fixed places and the chains keep them from being moved
# or removed.
set protected [lmap inst [$block getInsts] {
  expr {[regexp {^spare_g[0-9]+_flop_} [$inst getName]] || ![string match spare_* [$inst getName]] ? [continue] : $inst}}]
set tie_nets [lmap net [$block getNets] {expr {[regexp {^spare_g[0-9]+_(high|low)$} [$net getName]] ? $net : [continue]}}]
foreach inst $protected {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect

puts [format "Spares: %d groups, %d cells, %.1f um2, %d dont_touch, %d in channels, %d on the grid, %d on cap_clk" \
        $group $spare_count [expr {$spare_area / ($dbu * $dbu)}] [llength $protected] [expr {3 * [llength $channels]}] $grid_groups \
        [llength [lsearch -all -index 2 $sites cap_clk]]]
puts [format "Spares: port band %.2f um (%d port registers), grid rows from %.2f to %.2f um, result port %.2f to %.2f um" \
        [um [expr {$band_top - [$core yMin]}]] $port_count [um $grid_bottom] [um $grid_top] [um $result_left] [um $result_right]]

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
