# Clock pin of the first spare clock gate left open

set block [ord::get_db_block]
set gate [$block findInst spare_g00_icg_0]
if {$gate eq "NULL"} {
  error "case: no spare_g00_icg_0"
}
# The flow marks spares dont_touch, which bars any edit of their pins
$gate setDoNotTouch 0
set net [[$gate findITerm CLK] getNet]
[$gate findITerm CLK] disconnect
puts "Case: CLK of spare_g00_icg_0 taken off [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
