# Every RVT logic cell swapped to its SLVT twin

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "Case: $swapped cells swapped to SLVT"
