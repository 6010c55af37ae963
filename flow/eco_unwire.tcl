# ECO, unwire: the old wires of every net whose pins changed are removed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_connect.odb $::env(CTE_ECO_START).sdc
source [file join [file dirname [info script]] eco_records.tcl]

set block [ord::get_db_block]
set record $::env(CTE_ECO_RECORD)
set out $::env(RESULTS_DIR)/5_2_eco_unwire.odb
file delete $out

# A spare's input that moves keeps its stub on the tie net unless the tie net's wire goes too,
# and the stub would then short the new route. Every changed net loses its whole wire.
set file [open $record/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set unwired 0
set emptied {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO unwire: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  if {[llength [net_pins $net]] == 0} {
    lappend emptied $name
    odb::dbNet_destroy $net
  }
}
puts "ECO unwire: [llength $names] nets with changed pins, $unwired wires removed, [llength $emptied] nets left without pins removed"
write_db $out
