# Dry-run ECO layout with the spare hold cell of g09 put ahead of D of spare_g09_flop_1 (its new
# pending-stop stage), as an ECO that needs hold delay would use it
set block [ord::get_db_block]
set hold [$block findInst spare_g09_hb4_0]
set flop [$block findInst spare_g09_flop_1]
set d [$flop findITerm D]
set source [$d getNet]
if {$source eq "NULL" || ![string match eco_* [$source getName]]} {
  error "case: D of spare_g09_flop_1 is not on a net of ECO"
}

# The spares and their tie nets are dont_touch
$hold setDoNotTouch 0
$flop setDoNotTouch 0
[[$hold findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block eco_hold_case]
[$hold findITerm A] disconnect
[$hold findITerm A] connect $source
[$hold findITerm Y] connect $net
$d disconnect
$d connect $net
puts "Case: [$hold getName] between [$source getName] and [$flop getName]/D"
