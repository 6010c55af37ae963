# Floorplan and scan targets, held against the floorplan and placed DEFs and the flow's settings

set least_channel 14.0
set pin_layers {M5 M7}
set top_signal_layer M7
set supply_layers {M8 M9}
set chain_target 16
set functional_clocks {core_clk cap_clk cfg_clk}
set south_ports {m2s_* s2m_* res_* core_clk cap_clk cfg_clk scan_clk core_rst_n cap_rst_n}
set north_ports {reg_* scan_* cfg_rst_n}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}
set dbu 1000.0
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Settings of the flow, and the outline that RTL freeze fixed
source [file join [file dirname [info script]] .. scripts frozen_outline.tcl]
set settings [flow_settings $::env(CONFIG)]
array set setting $settings
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CTE_SCAN_CHAINS CTE_ASYNC_INPUTS} {
  if {![info exists setting($name)]} {
    fail "settings: $name is not set in $::env(CONFIG)"
    set setting($name) 0
  }
}
if {$setting(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "settings: signals route up to $setting(MAX_ROUTING_LAYER), target $top_signal_layer"
}
if {$setting(CTE_SCAN_CHAINS) != $chain_target} {
  fail "settings: $setting(CTE_SCAN_CHAINS) scan chains, target $chain_target"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]

# The floorplan's outline, and its utilization before scan insertion as a figure. Only one DEF can
# be loaded, so this one is read as text.
set def_file [open $::env(FLOORPLAN_DEF)]
set area 0.0
set section ""
set rows {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] && $def_units != $dbu} {
    fail "floorplan: $::env(FLOORPLAN_DEF) counts $def_units units a micron, the LEFs $dbu"
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_box [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)} $line -> site x y count step]} {
    lappend rows [list $site $x $y [expr {$x + $count * $step}]]
  } elseif {[regexp {^(END )?COMPONENTS} $line -> ending]} {
    set section [expr {$ending eq "" ? "components" : ""}]
  } elseif {$section eq "components" && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "floorplan: no LEF for $master_name"
    } elseif {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $def_file
if {![info exists die_box] || [llength $rows] == 0} {
  fail "floorplan: $::env(FLOORPLAN_DEF) has no die area or no rows"
} else {
  foreach lib [$db getLibs] {
    if {[set site [$lib findSite [lindex $rows 0 0]]] ne "NULL"} {
      set row_height [$site getHeight]
      set site_width [$site getWidth]
    }
  }
  set core_left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set core_right [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set core_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  set core_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] + $row_height}]
  set utilization [expr {100.0 * $area / ([um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]])}]
  lassign $die_box x0 y0 x1 y1
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" [um [expr {$x1 - $x0}]] \
          [um [expr {$y1 - $y0}]] [um [expr {$core_right - $core_left}]] [um [expr {$core_top - $core_bottom}]] $utilization]
  foreach failure [frozen_outline_failures $settings [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] \
                     [um [expr {$core_right - $core_left}]] [um [expr {$core_top - $core_bottom}]] [um $site_width] \
                     [um $row_height]] {
    fail [expr {[string match "settings: *" $failure] ? $failure : "floorplan: $failure"}]
  }
}

# The placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "placed: utilization %.2f%% with scan flops, taps and repairs" \
        [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]]

# SRAMs: one row flush with the north edge of the core, in back-to-back pairs
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set m4_pitch [[$tech findLayer M4] getPitch]
if {[llength $macros] != 10} {
  fail "macros: [llength $macros] placed, target 10"
}
set gaps {}
set previous_edge [$core xMin]
foreach inst $macros index [lsort -integer [lmap inst $macros {incr position}]] {
  set box [$inst getBBox]
  set wanted [expr {($index - 1) % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail "macros: [$inst getName] is [$inst getOrient], its place in the row wants $wanted"
  }
  if {[$core yMax] - [$box yMax] >= $m4_pitch || [$box yMax] > [$core yMax]} {
    fail "macros: [$inst getName] is not flush with the north edge of the core"
  }
  if {($index - 1) % 2 == 0} {
    lappend gaps [um [expr {[$box xMin] - $previous_edge}]]
  } elseif {[$box xMin] != $previous_edge} {
    fail "macros: [$inst getName] does not abut its pair"
  }
  set previous_edge [$box xMax]
}
lappend gaps [um [expr {[$core xMax] - $previous_edge}]]
puts "macros: channels [join [lmap gap $gaps {format %.2f $gap}] {, }] um"
foreach gap $gaps {
  if {$gap <= $least_channel} {
    fail [format "macros: a channel of %.2f um, target over %.1f um" $gap $least_channel]
  }
}
if {[llength $gaps] > 1 && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] > 1.0} {
  fail "macros: channels differ by more than 1 um"
}

# Keep-outs: no row within the halo of a macro, and a placement blockage over it. Cells are
# judged once they are legalized, not at global placement.
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * 1000)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * 1000)}]
if {$halo_x <= 0 || $halo_y <= 0} {
  fail "keep-outs: the flow sets no halo around the macros"
}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                     [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lassign $keep_out left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      fail "keep-outs: row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage_box xMin] <= max([$core xMin], $left) && [$blockage_box xMax] >= min([$core xMax], $right)
        && [$blockage_box yMin] <= max([$core yMin], $bottom) && [$blockage_box yMax] >= min([$core yMax], $top)} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "keep-outs: no placement blockage covers the keep-out of [$inst getName]"
  }
}
# Pins: side, layer and order as the pin-order file gives them
set order_file [open $::env(PIN_ORDER)]
array set expected {south {} north {}}
while {[gets $order_file line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend expected([lindex $line 0]) [lindex $line 3]
  }
}
close $order_file
array set found {south {} north {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $supply_layers} {
          fail "pins: supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    fail "pins: $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    fail "pins: $name on $layer"
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  set wanted_side other
  foreach {edge patterns} [list south $south_ports north $north_ports] {
    foreach pattern $patterns {
      if {$wanted_side eq "other" && [string match $pattern $name]} {
        set wanted_side $edge
      }
    }
  }
  if {$side ne $wanted_side} {
    fail "pins: $name on the $side edge, target $wanted_side"
    continue
  }
  lappend found($side) [list $name [$box xMin] $layer]
}
foreach side {south north} {
  set placed [lsort -integer -index 1 $found($side)]
  if {[lmap pin $placed {lindex $pin 0}] ne $expected($side)} {
    fail "pins: the order on the $side edge differs from $::env(PIN_ORDER)"
  }
  set previous ""
  foreach pin $placed {
    if {[lindex $pin 2] eq $previous} {
      fail "pins: [lindex $pin 0] is on $previous, as its western neighbour"
      break
    }
    set previous [lindex $pin 2]
  }
}
puts "pins: [llength $found(south)] south, [llength $found(north)] north"

# Supply straps on M8 and M9, no signal shape above the top signal layer
foreach layer_name $supply_layers {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name
              && max([$wire getDX], [$wire getDY]) > [$core dy] / 2} {
            incr straps
          }
        }
      }
    }
  }
  if {$straps == 0} {
    fail "supply: no straps on $layer_name"
  }
}
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        fail "routing: [$net getName] above $top_signal_layer"
        break
      }
    }
  }
}

# Scan chains, traced from each scan input through SI and the flop's output
# The scan load of a net: the SI of a flop or the D of a lockup latch, found past buffers and
# inverters that repairs may have put on the way. A stitch onto a high-fanout net can leave the
# SI behind seven of them, as on u_m2s_rx.fill[1] once the tag tracker grew, so the search goes
# 16 deep.
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set cell [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [regexp {^D[HL]L} $cell])} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    set nets $next
  }
  return {}
}
# The gate that holds a scan output at 0 in functional mode: a two-input AND
# whose other input comes from scan_mode
proc scan_mode_gate {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^AND2} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
      return [expr {[source_of [$other getNet]] eq {port scan_mode}}]
    }
  }
  return 0
}
proc ports_of {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [scan_mode_gate $iterm])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ports {*}[ports_of [$output getNet]]
        }
      }
    }
  }
  return $ports
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net depth} {
  global functional_clocks root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
      set root [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$root eq "" && $driver ne "" && $depth < 32} {
    set inputs [lmap i [[$driver getInst] getITerms] {expr {[$i isInputSignal] && [$i getNet] ne "NULL" ? $i : [continue]}}]
    set clocks [lmap i $inputs {expr {[[$i getMTerm] getSigType] eq "CLOCK" ? $i : [continue]}}]
    foreach input [expr {[llength $clocks] ? $clocks : $inputs}] {
      set root [clock_root [$input getNet] [expr {$depth + 1}]]
      if {$root ne ""} {
        break
      }
    }
  }
  set root_of($net) $root
  return $root
}
proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc source_of {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
  }
  return {inst {}}
}

set scan_flops [llength [lmap inst [$block getInsts] {expr {[is_flop $inst] ? $inst : [continue]}}]]
set lengths {}
set stitched 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  while {1} {
    set loads [scan_load $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_flop $inst]} {
      set domain [clock_root [[$inst findITerm CLK] getNet] 0]
      if {$previous ne "" && $domain ne $previous_domain && !$latched} {
        fail "scan: chain $chain passes from $previous_domain to $domain at [$inst getName] without a lockup latch"
      }
      set previous $inst
      set previous_domain $domain
      set latched 0
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    }
  }
  set reached [lsearch -inline -glob [ports_of $net] scan_out*]
  if {$reached ne "scan_out\[$chain\]"} {
    fail "scan: chain $chain from scan_in\[$chain\] ends at '$reached' after $length flops"
  }
  if {$previous ne ""} {
    lassign [source_of [[$previous findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in $setting(CTE_ASYNC_INPUTS))
        || ($kind eq "inst" && $source ne "" && [is_flop $source]
            && [clock_root [[$source findITerm CLK] getNet] 0] ne $previous_domain)} {
      fail "scan: chain $chain ends on [$previous getName], the first stage of a synchronizer"
    }
  }
  lappend lengths $length
  incr stitched $length
}
puts "scan: [llength $lengths] chains of [join $lengths { }] flops, $stitched of $scan_flops scan flops"
if {[llength $lengths] != $chain_target} {
  fail "scan: [llength $lengths] chains, target $chain_target"
}
if {$stitched != $scan_flops} {
  fail "scan: [expr {$scan_flops - $stitched}] scan flops are in no chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chain lengths differ by more than one flop"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check: pass"
