# Setup slack at SS on the registers that metal-only ECOs change, beside the worst path

set margin_aim_ps 50.0

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set source "extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set source "placement estimate, ideal clocks"
}

# Endpoint groups: register name patterns of the RTL
set groups {
  {holding  "record valids into the holding registers" {u_record_queue.g_hold* u_record_queue.hold_*}}
  {settings "register decode and read-back"            {u_regs.*}}
  {counters "counters"                                 {u_regs.flits_* u_regs.responses* u_regs.records_*
                                                        u_regs.protocol_errors* u_regs.crc_errors_*
                                                        u_record_queue.drops_* u_record_queue.*_inc*
                                                        u_record_queue.hold_drop_total*}}
}

file delete $::env(REPORT).paths
set report [open $::env(REPORT) w]
puts $report "ECO margin at SS, $source; aim $margin_aim_ps ps"
set short 0
foreach group $groups {
  lassign $group name title patterns
  set registers {}
  foreach pattern $patterns {
    lappend registers {*}[get_cells -quiet $pattern -filter "is_sequential == true"]
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    puts "FAIL eco margin: no registers in group $name ($patterns)"
    exit 1
  }
  set pins [get_pins -of_objects $registers -filter "direction == input && is_clock == false"]
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "ECO margin: %-9s %5d registers, worst %7.1f ps, %s to %s" $name [llength $registers] $slack $start $end]
  puts $report [format "%-9s %-42s %5d registers  worst %7.1f ps  %s -> %s" $name $title [llength $registers] $slack \
                  $start $end]
  if {$slack < $margin_aim_ps} {
    incr short
    report_checks -to $pins -path_delay max -digits 1 -format full >> $::env(REPORT).paths
  }
}
set worst [worst_slack -max]
puts [format "ECO margin: worst path of the design %.1f ps; %d of %d groups under the aim of %.0f ps" $worst $short \
        [llength $groups] $margin_aim_ps]
puts $report [format "worst path of the design %.1f ps" $worst]
close $report
