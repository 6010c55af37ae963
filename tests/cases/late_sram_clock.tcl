# One data SRAM clocked twelve buffers after the registers, which only its clock pins show

set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

set sram [$block findInst u_expect_store.u_data_ram3.u_macro]
if {$sram eq "NULL"} {
  error "case: no u_expect_store.u_data_ram3.u_macro"
}
foreach pin {rclk wclk} {
  set iterm [$sram findITerm $pin]
  for {set index 0} {$index < 12} {incr index} {
    set inst [odb::dbInst_create $block $buffer late_sram_clock_${pin}_$index]
    set net [odb::dbNet_create $block late_sram_clock_${pin}_net_$index]
    [$inst findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[$sram getLocation]
    $inst setPlacementStatus PLACED
  }
}
puts "Case: 12 buffers on each clock pin of [$sram getName]"
