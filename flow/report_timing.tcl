# Placed timing at the slow corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# On-chip variation, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)
set summary [format "wns %.1f ps\ntns %.1f ps\nworst hold slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary
set report [open $::env(REPORT) a]
puts $report "\n$summary"
close $report
