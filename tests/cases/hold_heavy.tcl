# Chains of hold buffers at the SRAM inputs, up to 12% of the standard-cell area

set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx24_ASAP7_75t_R]

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set cell_area 0.0
set hold_area 0.0
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {rclk wclk}
          && ![string match wmask* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sram_pins $iterm
      }
    }
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + [area $master]}]
    }
  }
}

set added_area [expr {max(0.0, (0.12 * $cell_area - $hold_area) / 0.88)}]
set count [expr {int(ceil($added_area / [area $buffer]))}]
for {set index 0} {$index < $count} {incr index} {
  set iterm [lindex $sram_pins [expr {$index % [llength $sram_pins]}]]
  set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $index}]]
  set net [odb::dbNet_create $block hold_case_net_$index]
  [$inst findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
}
puts "Case: $count hold buffers on [llength $sram_pins] SRAM inputs"
