# Setup and hold in one mode at one corner, and the worst slack through the nets that the ECO
# changed

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set mode $::env(MODE)
set label "$::env(LABEL) $mode $::env(CORNER)"

# The scan flops' Liberty gives the check at SI no condition on SE, so the func mode's scan_en
# of 0 leaves it timed. Those paths belong to the shift mode, and are left out here.
if {$mode eq "func"} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
}

set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file

set report [open $::env(REPORT) w]
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
               [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts "ECO timing: $summary"
puts $report $summary

# Through each changed net that still exists and has a driver and a load
set worst_setup ""
set worst_hold ""
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set worst [set worst_$kind]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst_$kind [list $slack $name [get_full_name [get_property $path startpoint]] \
                         [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach kind {setup hold} {
  set worst [set worst_$kind]
  if {$worst eq ""} {
    set line "$label: no timed path through the changed nets for $kind"
  } else {
    lassign $worst slack name start end
    set line [format "%s: worst %s slack through the changed nets %.1f ps, net %s, %s to %s" \
                $label $kind $slack $name $start $end]
    report_checks -through [get_nets [string map {\\ {}} $name]] -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
      -digits 1 -fields {slew cap fanout} >> $::env(REPORT)
  }
  puts "ECO timing: $line"
  puts $report $line
}
close $report
