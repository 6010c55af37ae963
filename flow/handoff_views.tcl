# Timing view of the routed block at one corner, and its LEF abstract
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef $::env(LEF)
}
