# Setup and hold of one mode at one corner on a routed layout, with the worst path of each

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set mode $::env(MODE)
set label "$::env(LABEL) $mode $::env(CORNER)"

# The scan flops' check at SI has no condition on SE, so in func mode those paths are left to
# the shift mode
if {$mode eq "func"} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
}

set report [open $::env(REPORT) w]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FAIL final timing: $label has no $kind path"
    exit 1
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set tns [total_negative_slack -[expr {$kind eq "setup" ? "max" : "min"}]]
  set line [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst %s to %s" \
              $label $kind $slack $tns $failing $start $end]
  puts "Final timing: $line"
  puts $report $line
}
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $::env(REPORT)
close $report
