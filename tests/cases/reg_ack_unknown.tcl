# The cell that drives reg_ack with open inputs

set block [ord::get_db_block]
set net [[$block findBTerm reg_ack] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "case: nothing drives reg_ack"
}
foreach iterm [$driver getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    $iterm disconnect
  }
}
puts "Case: [$driver getName] ([[$driver getMaster] getName]) drives reg_ack from open inputs"
