# Scan chains stitched by location after a first global placement

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(CTE_SCAN_CHAINS)

# Clock roots: the functional clock ports that reach a pin. Through a cell with a clock
# pin (a clock gate or a divider) only that pin is followed, through others every input.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ::functional_clocks [lsearch -all -inline -not -exact $clock_ports $::env(CTE_SCAN_CLOCK)]

proc clock_roots {net depth} {
  global root_cache functional_clocks
  if {[info exists root_cache($net)]} {
    return $root_cache($net)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $functional_clocks} {
      lappend roots [$bterm getName]
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs [lmap i [[$iterm getInst] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
      set clock_inputs [lmap i $inputs {expr {[$i getSigType] eq "CLOCK" ? $i : [continue]}}]
      if {[llength $clock_inputs] > 0} {
        set inputs $clock_inputs
      }
      foreach input $inputs {
        if {[$input getNet] ne "NULL"} {
          lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set root_cache($net) [lsort -unique $roots]
  return $root_cache($net)
}

# What drives a net once buffers are passed: a flop, a port, or other logic
proc data_source {net} {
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
    if {$driver eq ""} {
      return {none {}}
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return {logic {}}
    }
    set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
  }
  return {logic {}}
}

# Flops and their domains
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set roots [clock_roots [[$inst findITerm CLK] getNet] 0]
  if {[llength $roots] != 1} {
    error "scan stitch: [$inst getName] is clocked from '$roots', not from one functional clock"
  }
  set domain($inst) [lindex $roots 0]
  set falling($inst) [expr {$edge eq "L"}]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}

# First stages of synchronizers: data from another domain or from an asynchronous input
foreach item $flops {
  set inst [lindex $item 0]
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set first_stage($inst) [expr {($kind eq "port" && $source in $::env(CTE_ASYNC_INPUTS)) \
                                || ($kind eq "flop" && $domain($source) ne $domain($inst)) \
                                || [string match *first_stage* [$inst getName]]}]
  if {$kind eq "flop"} {
    set fed_by($inst) $source
  }
}

# The flop that each first stage feeds in its own domain, normally the second stage
foreach inst [array names fed_by] {
  set source $fed_by($inst)
  if {[info exists first_stage($source)] && $first_stage($source) && !$first_stage($inst)
      && $domain($source) eq $domain($inst)} {
    set follower($source) $inst
  }
}

# Spare flops apart: the same number in every chain
set spares [lmap item $flops {expr {[string match spare_* [[lindex $item 0] getName]] ? $item : [continue]}}]
set spares [lsort -integer -index 1 $spares]
set flops [lmap item $flops {expr {[string match spare_* [[lindex $item 0] getName]] ? [continue] : $item}}]
if {[llength $spares] % $chain_count != 0} {
  error "scan stitch: [llength $spares] spare flops do not share evenly over $chain_count chains"
}
set spares_per_chain [expr {[llength $spares] / $chain_count}]

# Columns of equal count from west to east, two to a chain: down the first, up the second
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set column_count [expr {2 * $chain_count}]
for {set column 0} {$column < $column_count} {incr column} {
  set from [expr {$total * $column / $column_count}]
  set to [expr {$total * ($column + 1) / $column_count - 1}]
  set order [expr {$column % 2 ? "-increasing" : "-decreasing"}]
  set columns($column) [lsort -integer $order -index 2 [lrange $flops $from $to]]
}

# Each chain takes the next spare flops from west to east, each one after its nearest member
proc insert_nearest {members item} {
  lassign $item inst x y
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] other other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [linsert $members [expr {$best + 1}] $item]
}

set lockup_total 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups "first and last flop"]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $listing "# chain, position from scan_in, instance, clock domain; the chains invert at every flop"
set gate_master [$db findMaster $::env(CTE_SCAN_OUT_GATE)]
set scan_mode_net [[$block findBTerm scan_mode] getNet]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [concat $columns([expr {2 * $chain}]) $columns([expr {2 * $chain + 1}])]
  foreach item [lrange $spares [expr {$chain * $spares_per_chain}] [expr {($chain + 1) * $spares_per_chain - 1}]] {
    set members [insert_nearest $members $item]
  }
  set chain_members($chain) $members
  foreach item $members {
    set chain_of([lindex $item 0]) $chain
  }
}

# A first stage moves into the chain of the flop that it feeds. Left in another chain, it can be
# the only flop of its domain there, and then it feeds that run's lockup latch as well. The
# nearest ordinary flop of that chain goes the other way, so the lengths stay even.
set followers [lmap source [array names follower] {set follower($source)}]
foreach source [array names follower] {
  set from $chain_of($source)
  set to $chain_of($follower($source))
  if {$from == $to} {
    continue
  }
  set index [lsearch -exact -index 0 $chain_members($from) $source]
  set item [lindex $chain_members($from) $index]
  lassign $item -> x y
  set swap ""
  foreach same_domain {1 0} {
    set best_distance ""
    foreach other $chain_members($to) {
      lassign $other inst other_x other_y
      if {$first_stage($inst) || $inst in $followers || [string match spare_* [$inst getName]]
          || ($same_domain && $domain($inst) ne $domain($source))} {
        continue
      }
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set swap $other
        set best_distance $distance
      }
    }
    if {$swap ne ""} {
      break
    }
  }
  if {$swap eq ""} {
    error "scan stitch: chain $to has no ordinary flop to give for [$source getName]"
  }
  set chain_members($from) [lreplace $chain_members($from) $index $index $swap]
  set swap_index [lsearch -exact -index 0 $chain_members($to) [lindex $swap 0]]
  set chain_members($to) [lreplace $chain_members($to) $swap_index $swap_index]
  set chain_members($to) [linsert $chain_members($to) [lsearch -exact -index 0 $chain_members($to) $follower($source)] $item]
  set chain_of($source) $to
  set chain_of([lindex $swap 0]) $from
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  # One run of flops for each clock domain, so the chain changes clock as seldom as it can. The
  # largest domain runs in the middle, because the small ones (cap_clk and cfg_clk) have no
  # timing between each other, and a lockup latch from one to the other would make a path
  # that the flow's constraints time as synchronous.
  set members $chain_members($chain)
  array unset ::domain_size
  foreach item $members {
    incr ::domain_size($domain([lindex $item 0]))
  }
  set domains {}
  foreach clock [lsort -command {apply {{a b} {expr {$::domain_size($b) - $::domain_size($a)}}}} [array names ::domain_size]] {
    set domains [expr {[llength $domains] % 2 ? [concat [list $clock] $domains] : [concat $domains [list $clock]]}]
  }
  # Within each domain's run, synchronizer first stages go first, so that
  # none of them feeds a lockup latch at the end of its run.
  set order {}
  foreach clock $domains {
    foreach stage_first {1 0} {
      foreach item $members {
        set inst [lindex $item 0]
        if {$domain($inst) eq $clock && $first_stage($inst) == $stage_first} {
          lappend order $inst
        }
      }
    }
  }

  # The chain must not end on a first stage
  for {set last [expr {[llength $order] - 1}]} {$last >= 0 && $first_stage([lindex $order $last])} {incr last -1} {}
  if {$last < 0} {
    error "scan stitch: chain $chain holds only first stages of synchronizers"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous ""
  set lockups 0
  set position 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      # Lockup latch, open while the launching clock is low
      set latch_cell [expr {$falling($previous) ? "DHLx1" : "DLLx1"}]
      regexp {_(ASAP7_75t_[A-Z]+)$} [[$previous getMaster] getName] -> suffix
      set latch [odb::dbInst_create $block [$db findMaster ${latch_cell}_$suffix] scan_lockup_${chain}_$lockups]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $listing "$chain - [$latch getName] $domain($previous)"
      incr lockups
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
    puts $listing "$chain [incr position] [$inst getName] $domain($inst)"
  }

  # Scan output through an AND with scan_mode, in place of the tie in the
  # netlist. The chain may end on a flop that no reset clears, and the
  # gate keeps the pin at 0 in functional mode, so it is known after reset.
  # scan_mode is static, so the gate adds nothing to the shift path's timing
  # but one cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {[llength [$old_net getBTerms]] != 1} {
    error "scan stitch: scan_out\[$chain\] shares its net with other ports"
  }
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[llength [lmap i [$driver getITerms] {expr {[$i getNet] ne "NULL" && [$i isOutputSignal] ? $i : [continue]}}]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $old_net
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED

  incr lockup_total $lockups
  puts $report [format "%-6d %6d %8d  %s %s" $chain [llength $order] $lockups [[lindex $order 0] getName] \
                  [[lindex $order end] getName]]
}
close $report
close $listing
global_connect
puts "Scan stitch: [expr {$total + [llength $spares]}] flops in $chain_count chains, $spares_per_chain spare flops a chain,\
      $lockup_total lockup latches"
