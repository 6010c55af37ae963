# Hand-off views of the routed block: Liberty at one corner, the LEF abstract, a mode's SDC
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Port delays that count from the mean arrival need the built tree and its parasitics first
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name $::env(LIBRARY) -cell_name [$block getName] $::env(LIBERTY)
}

if {[info exists ::env(LEF)]} {
  write_abstract_lef $::env(LEF)
}

# The mode's constraints as one flat file. Writing them back from the session, rather than
# gathering the sourced files, resolves each mean-arrival reference to a register pin of this
# layout, so the file needs neither the repository nor the sign-off helper.
if {[info exists ::env(SDC_OUT)]} {
  set flat $::env(SDC_OUT).flat
  write_sdc -no_timestamp $flat
  set input [open $flat]
  set body [read $input]
  close $input
  set output [open $::env(SDC_OUT) w]
  puts $output "# $::env(MODE) mode of [$block getName], flattened on the final layout from constraints/$::env(MODE).sdc"
  puts $output "# A -reference_pin is the register clock pin nearest the mean arrival of its clock."
  puts -nonewline $output $body
  close $output
  file delete $flat
}
