# Trial timing of a placed database at one corner, by clock, with the worst setup paths at SS

set corner $::env(CORNER)
set check $::env(CHECK)
set out $::env(OUT)
set clocks {core_clk cap_clk cfg_clk}
file mkdir $out

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] .. scripts timing.tcl]
set missing [missing_liberty]
if {[llength $missing] > 0} {
  puts "FAIL trial report $corner: no Liberty cell for [llength $missing] masters, such as [lrange $missing 0 4]"
  exit 1
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# On-chip variation, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
estimate_parasitics -placement

# A cap_clk period that is no whole multiple of core_clk's gives the timer no common period, and
# the crossings between them would be timed against edges a picosecond apart.
set core_period [get_property [get_clocks core_clk] period]
set cap_period [get_property [get_clocks cap_clk] period]
if {fmod($cap_period, $core_period) != 0} {
  puts [format "FAIL trial report %s: cap_clk period %g ps is no multiple of core_clk period %g ps" $corner $cap_period \
    $core_period]
  exit 1
}

# Slack by capture clock, or over every endpoint without one. An endpoint can end paths of two
# groups (a crossing bound and its own clock), so each endpoint counts once with its worst slack.
proc endpoint_slack {path_delay {clock ""}} {
  set to [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
  set worst {}
  foreach path [find_timing_paths -path_delay $path_delay {*}$to -group_path_count 1 -sort_by_slack] {
    lappend worst [get_property $path slack]
  }
  if {[llength $worst] == 0} {
    puts "FAIL trial report: no $path_delay path ends at $clock"
    exit 1
  }
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $path_delay {*}$to -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
      dict set failing $endpoint $slack
    }
  }
  return [list [tcl::mathfunc::min {*}$worst] [tcl::mathop::+ 0.0 {*}[dict values $failing]] [dict size $failing]]
}

set path_delay [dict get {setup max hold min} $check]
set table [open $out/$corner.csv w]
puts $table "check,corner,clock,wns_ps,tns_ps,failing_endpoints"
foreach clock [list {*}$clocks all] {
  lassign [endpoint_slack $path_delay [expr {$clock eq "all" ? "" : $clock}]] wns tns count
  puts $table [format "%s,%s,%s,%.1f,%.1f,%d" $check $corner $clock $wns $tns $count]
  puts [format "Trial %s %s: %-8s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" $check $corner $clock \
          $wns $tns $count]
}
close $table

# Worst paths and every failing endpoint's worst path, for the causes. Each group gives its own
# worst paths, so 40 a group leaves enough distinct endpoints for the worst 20.
if {$check eq "setup"} {
  set fields {slew cap fanout input_pins nets}
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields $fields \
    -digits 2 > $out/worst_paths.rpt
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack \
    -fields $fields -digits 2 > $out/failing_paths.rpt
}

set record [open $out/$corner.source w]
puts $record "database [file normalize $::env(ODB)]"
puts $record "constraints [file normalize $::env(SDC)]"
puts $record "parasitics estimated from placement"
foreach clock $clocks {
  puts $record "period $clock [get_property [get_clocks $clock] period]"
}
close $record
