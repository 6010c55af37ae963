# Scan enable of the first flop of chain 5 tied low

set db [ord::get_db]
set block [ord::get_db_block]

# From scan_in[5] through buffers to the first SI pin
set net [[$block findBTerm {scan_in[5]}] getNet]
set flop ""
for {set hops 0} {$hops < 16 && $flop eq ""} {incr hops} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$flop eq ""} {
  error "case: no scan flop found behind scan_in\[5\]"
}

# The chain stays whole in the netlist, so only the shift itself can find this
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] stuck_scan_enable_tie]
set low [odb::dbNet_create $block stuck_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
puts "Case: scan enable of [$flop getName] tied low"
