# SRAM row along the north edge of the core, in back-to-back pairs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# West to east; the first of each pair is R0 and shows its pins west,
# the second is mirrored (MY) and shows them east.
set pairs {
  {u_data_ram0 u_data_ram1}
  {u_data_ram2 u_data_ram3}
  {u_line_tag_ram u_tracker_ram}
  {u_data_ram4 u_data_ram5}
  {u_data_ram6 u_data_ram7}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
set wanted [llength [concat {*}$pairs]]
if {[llength $macros] != $wanted} {
  error "macros: found [llength $macros] fakeregfile_128x64 instances, expected $wanted"
}

proc find_macro {macros unit} {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of fakeregfile_128x64 lie in $unit"
  }
  return [lindex $found 0]
}

set master [[lindex $macros 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set pair_count [llength $pairs]
set channel [expr {([$core dx] - 2 * $pair_count * $macro_width) / ($pair_count + 1)}]

# Pins on the M4 tracks, sites on the row grid
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_lines m4_step
set pin_box [lindex [[lindex [[$master findMTerm {wdata_in[0]}] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set y [expr {[$core yMax] - $macro_height}]
set y [expr {$y - (($y + $pin_center - $m4_origin) % $m4_step)}]

# Each pair starts on a site; the two halves abut
set x [expr {[$core xMin] + $channel}]
foreach pair $pairs {
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  foreach unit $pair orient {R0 MY} {
    set inst [find_macro $macros $unit]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
  }
  set x [expr {$x + $channel}]
}

# Placement keep-out of the row halo around each macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo_x)}] \
    [expr {max([$core yMin], [$box yMin] - $halo_y)}] [expr {min([$core xMax], [$box xMax] + $halo_x)}] \
    [expr {min([$core yMax], [$box yMax] + $halo_y)}]
}

puts [format "Macros: %d in one row at y %.3f um, channels %.3f um" [llength $macros] [expr {$y / double($dbu)}] \
        [expr {$channel / double($dbu)}]]
