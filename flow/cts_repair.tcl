# After the tree: tree balance, SRAM clocks, constraints against the built tree, timing repair

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Leaf buffers of a tree: those below the root, through the tree's buffers, that drive
# register clock pins
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set driver ""
      set registers 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[regexp {^BUF} $master]} {
          lappend next [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          incr registers
        }
      }
      if {$registers > 0 && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend leaves $driver
      }
    }
    set nets $next
  }
  return $leaves
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "cts repair: no rising $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

source [file join [file dirname [info script]] hold_repair.tcl]

# The scan pins' budgets count from the mean arrival of scan_clk, which the constraints
# measure once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(CTE_SDC)
estimate_parasitics -placement

# Tree balance
# The cap_clk and cfg_clk trees are far smaller than the core_clk tree and come out about
# 100 ps earlier. A chain of buffers between each mux and its tree brings its mean arrival to
# that of core_clk, which holds the skew between core_clk and cap_clk in functional mode and
# that of scan_clk across all three trees in shift mode.
set reference [lindex $::env(CTE_TREE_CLOCKS) 0]
set target [mean_clock_arrival $reference slow]
foreach clock [lrange $::env(CTE_TREE_CLOCKS) 1 end] {
  set mux [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set arrival [mean_clock_arrival $clock slow]
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2} {
    if {[incr added] > 20} {
      error "cts repair: $clock still [expr {$target - $arrival}] ps early after 20 delay buffers"
    }
    insert_buffer -net [output_net $mux] -buffer_cell $::env(CTE_TREE_DELAY_CELL) \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set later [mean_clock_arrival $clock slow]
    set step [expr {max(1.0, $later - $arrival)}]
    set arrival $later
  }
  puts [format "CTS repair: %s mean arrival %.1f ps after %d delay buffers, %s %.1f ps" \
          $clock $arrival $added $reference $target]
}

# SRAM clocks
# An SRAM clock pin loads the tree as much as 50 registers do, so each SRAM gets a buffer of
# its own, driven from the net above the leaf buffer nearest to it. The buffer then moves up
# the tree a level at a time while that brings the SRAM's clock nearer to CTE_SRAM_CLOCK_LEAD
# ahead of the registers' mean: a little early eases hold at the SRAM inputs, and much earlier
# would eat into the skew limit.
set dbu [$block getDbUnitsPerMicron]
set pins_of [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]
  dict lappend pins_of $name $iterm
  dict set root_of $name $root
}
proc upper_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [input_net [$iterm getInst]]
    }
  }
  return ""
}
set aim [expr {$target - $::env(CTE_SRAM_CLOCK_LEAD)}]
dict for {name iterms} $pins_of {
  set root [dict get $root_of $name]
  set pin_box [[lindex $iterms 0] getBBox]
  set best ""
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts repair: no leaf of the tree on [$root getName] for $name"
  }
  set net [input_net $best]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $::env(CTE_CLOCK_BUFFER) -load_pins $pins \
                                                -location $location -buffer_name sram_clock -net_name sram_clock]]]
  set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set probe [lindex $pins 0]
  estimate_parasitics -placement
  set arrival [clock_arrival $probe $reference slow]
  set levels 1
  while {[set upper [upper_net $net]] ne ""} {
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set earlier [clock_arrival $probe $reference slow]
    if {abs($earlier - $aim) >= abs($arrival - $aim)} {
      $input disconnect
      $input connect $net
      break
    }
    set net $upper
    set arrival $earlier
    incr levels
  }
  puts [format "CTS repair: %s clocked at %.1f ps, %d levels above its leaf, %s mean %.1f ps" \
          $name $arrival $levels $reference $target]
}
estimate_parasitics -placement

# Constraints once more, so that the scan pins' budgets refer to the balanced mean
read_sdc $::env(CTE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
