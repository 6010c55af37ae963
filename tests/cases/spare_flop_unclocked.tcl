# Clock pin of the first spare flop left open

set block [ord::get_db_block]
set flop [$block findInst spare_g00_flop_0]
if {$flop eq "NULL"} {
  error "case: no spare_g00_flop_0"
}
$flop setDoNotTouch 0
set net [[$flop findITerm CLK] getNet]
[$flop findITerm CLK] disconnect
puts "Case: CLK of spare_g00_flop_0 taken off [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
