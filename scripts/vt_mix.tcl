# Threshold-voltage mix of the standard cells

set slvt_limit_pct 35.0

read_db $::env(ODB)

# Logic cells and ties. Taps, fill and decaps have a Vt suffix too, but they are not counted.
array set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($vt)
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
if {[llength $unknown] > 0 || $total == 0} {
  puts "FAIL SLVT share: $total cells with a known Vt, [llength $unknown] without, such as\
        [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}

proc share {part total} {
  return [expr {100.0 * $part / $total}]
}
puts [format "Vt mix of %d cells: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $total \
        $count(L) [share $count(L) $total] $count(R) [share $count(R) $total] $count(SL) [share $count(SL) $total]]

set slvt_pct [share $count(SL) $total]
set verdict [expr {$slvt_pct <= $slvt_limit_pct ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %.1f%% of cells, %d of %d (limit at most %.0f%%)" $verdict $slvt_pct $count(SL) $total \
        $slvt_limit_pct]
exit [expr {$verdict ne "PASS"}]
