# Spare cells of the final database, one line each, for metal-only ECOs

set out $::env(OUT)
file delete $out

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  puts "FAIL spare list: no instance named spare_* in $::env(ODB)"
  exit 1
}

# The database escapes brackets in net names, and the list gives them as the netlist reads
proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [string map {\\ {}} [[$iterm getNet] getName]]
}

set lines {}
set groups {}
set unplaced 0
foreach item [lsort -index 0 $spares] {
  lassign $item name inst
  set group -
  regexp {^spare_(g[0-9]+)_} $name -> group
  lappend groups $group
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  lappend lines [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] \
                   [expr {[$box yMin] / $dbu}] $group [clock_net $inst]]
}

set file [open $out.part w]
puts $file "# instance\tmaster\tx_um\ty_um\tgroup\tclock_net (lower-left corner; clock net on CLK of the ICG and flops)"
puts $file [join $lines \n]
close $file
file rename -force $out.part $out

puts "Spare list: [llength $lines] cells in [llength [lsort -unique $groups]] groups, $unplaced unplaced, in $out"
