# Threshold-voltage mix of the standard cells

set slvt_limit_pct 35.0

read_db $::env(ODB)
source [file join [file dirname [info script]] spares.tcl]

# Logic cells and ties, counted over all cells and over the functional ones, which leave out the
# idle spares (all LVT). Taps, fill and decaps have a Vt suffix too, but they are not counted.
set idle [dict create]
foreach inst [idle_spares] {
  dict set idle $inst 1
}
array set count {all,L 0 all,R 0 all,SL 0 functional,L 0 functional,R 0 functional,SL 0}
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
  incr count(all,$vt)
  if {![dict exists $idle $inst]} {
    incr count(functional,$vt)
  }
}

proc share {part total} {
  return [expr {100.0 * $part / $total}]
}

set total(all) [expr {$count(all,L) + $count(all,R) + $count(all,SL)}]
set total(functional) [expr {$count(functional,L) + $count(functional,R) + $count(functional,SL)}]
if {[llength $unknown] > 0 || $total(functional) == 0} {
  puts "FAIL SLVT share: $total(all) cells with a known Vt, [llength $unknown] without, such as\
        [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}

set failures 0
set figures {}
foreach part {functional all} {
  puts [format "Vt mix of %d %s cells: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $total($part) $part \
          $count($part,L) [share $count($part,L) $total($part)] $count($part,R) [share $count($part,R) $total($part)] \
          $count($part,SL) [share $count($part,SL) $total($part)]]
  set slvt_pct [share $count($part,SL) $total($part)]
  if {$slvt_pct > $slvt_limit_pct} {
    incr failures
  }
  lappend figures [format "%.1f%% of %s cells, %d of %d" $slvt_pct $part $count($part,SL) $total($part)]
}
puts "Vt mix: [expr {$total(all) - $total(functional)}] idle spare cells are left out of the functional cells"

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %s (limit at most %.0f%% each)" $verdict [join $figures ", "] $slvt_limit_pct]
exit [expr {$verdict ne "PASS"}]
