# Clock insertion delay and skew of one mode at one corner, SRAM clock pins included

set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set mode_clocks(func) {core_clk cap_clk cfg_clk}
set mode_clocks(shift) {scan_clk}
set mode_pairs(func) {{core_clk cap_clk}}
set mode_pairs(shift) {}

set mode $::env(MODE)
set corner $::env(CORNER)
if {![info exists mode_clocks($mode)]} {
  puts "FAIL clock trees: no mode $mode"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spares.tcl]
set missing [missing_liberty]
if {[llength $missing] > 0} {
  puts "FAIL clock trees: no Liberty cell for [llength $missing] masters, such as [lrange $missing 0 4]"
  exit 1
}
set parasitics [load_parasitics]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The limits are those of the tree as built, so the OCV derates of the constraints are taken off
unset_timing_derate

# Spare flops hang on the ungated root of their domain, so each must be a sink of a clock of
# the mode like any register
set spare_flop_pins {}
foreach item [spare_cells] {
  if {[lindex $item 2] eq "flop"} {
    lappend spare_flop_pins [[lindex $item 0] getName]/CLK
  }
}

# Sinks: register and latch clock pins, and every SRAM input that carries a clock
proc clock_sinks {clock} {
  set sinks [all_registers -clock_pins -clock $clock]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "direction == input"] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sinks $pin
    }
  }
  return [lsort -unique $sinks]
}

# Latency of the rising edge at each sink, in ps. Every flop and lockup latch of the design
# acts on the rising edge of its clock pin, and the SRAM samples on it. A pin that no clock
# reaches reads +1e30 early and -1e30 late, so both ends are checked, and such a pin is an error.
proc latencies {clock} {
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set found {}
  foreach pin [clock_sinks $clock] {
    set early [expr {1e12 * ([$pin arrival rise min] - $edge)}]
    set late [expr {1e12 * ([$pin arrival rise max] - $edge)}]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
      error "clock trees: [get_full_name $pin] has no arrival of $clock"
    }
    lappend found [list [get_full_name $pin] $early $late]
  }
  return $found
}

set failures {}
set rows {}
proc summarize {name sinks {check_insertion 1}} {
  global failures insertion_limit_ps skew_limit_ps rows
  if {[llength $sinks] == 0} {
    lappend failures "$name reaches no sinks"
    return
  }
  set earliest [lindex [lsort -real -index 1 $sinks] 0]
  set latest [lindex [lsort -real -index 2 $sinks] end]
  set insertion [lindex $latest 2]
  set skew [expr {$insertion - [lindex $earliest 1]}]
  lappend rows [format "%-18s %6d %11.1f %9.1f %7.1f  %s" $name [llength $sinks] [lindex $earliest 1] $insertion $skew \
                  [lindex $latest 0]]
  if {$check_insertion && $insertion > $insertion_limit_ps} {
    lappend failures [format "%s insertion %.1f ps over %.0f" $name $insertion $insertion_limit_ps]
  }
  if {$skew > $skew_limit_ps} {
    lappend failures [format "%s skew %.1f ps over %.0f" $name $skew $skew_limit_ps]
  }
  return [list $insertion $skew]
}

set worst_insertion 0.0
set worst_skew 0.0
foreach clock $mode_clocks($mode) {
  if {[get_clocks -quiet $clock] eq ""} {
    lappend failures "$clock is not defined in $::env(SDC)"
    continue
  }
  set sinks($clock) [latencies $clock]
  set figures [summarize $clock $sinks($clock)]
  if {[llength $figures] == 2} {
    set worst_insertion [expr {max($worst_insertion, [lindex $figures 0])}]
    set worst_skew [expr {max($worst_skew, [lindex $figures 1])}]
  }
}
foreach pair $mode_pairs($mode) {
  lassign $pair first second
  if {[info exists sinks($first)] && [info exists sinks($second)]} {
    set figures [summarize "$first+$second" [concat $sinks($first) $sinks($second)] 0]
    set worst_skew [expr {max($worst_skew, [lindex $figures 1])}]
  }
}

# Port registers: the first registers behind each functional input. Their insertion delay is
# what the hold cells between the pins and these registers make up for.
set port_rows {}
if {$mode eq "func"} {
  set port_inputs(core_clk) {m2s_valid m2s_flit[*] s2m_valid s2m_flit[*]}
  set port_inputs(cap_clk) {res_ready}
  set port_inputs(cfg_clk) {reg_req reg_write reg_addr[*] reg_wdata[*]}
  foreach clock {core_clk cap_clk cfg_clk} {
    if {![info exists sinks($clock)]} {
      continue
    }
    set latency [dict create]
    foreach sink $sinks($clock) {
      dict set latency [lindex $sink 0] [lrange $sink 1 2]
    }
    set found {}
    foreach end [get_fanout -from [get_ports $port_inputs($clock)] -endpoints_only] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
        if {[dict exists $latency [get_full_name $pin]]} {
          lappend found [get_full_name $pin]
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
      lappend failures "no port register of $clock found behind its inputs"
      continue
    }
    set total 0.0
    set earliest 1e9
    set latest -1e9
    foreach pin $found {
      lassign [dict get $latency $pin] early late
      set total [expr {$total + ($early + $late) / 2.0}]
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    lappend port_rows [format "%-18s %6d %11.1f %9.1f %7.1f  mean %.1f ps" "$clock ports" [llength $found] $earliest \
                         $latest [expr {$latest - $earliest}] [expr {$total / [llength $found]}]]
  }
}

# Spare flops among the sinks of each clock
set spare_rows {}
set flops_reached [dict create]
foreach clock $mode_clocks($mode) {
  if {![info exists sinks($clock)]} {
    continue
  }
  set flops [lsearch -all -inline -regexp [lmap sink $sinks($clock) {lindex $sink 0}] {^spare_g[0-9]+_flop_[0-9]+/CLK$}]
  foreach pin $flops {
    dict set flops_reached $pin 1
  }
  lappend spare_rows "Spare cells of $clock: [llength $flops] spare flops among the sinks"
}
set unclocked [lmap pin $spare_flop_pins {expr {[dict exists $flops_reached $pin] ? [continue] : $pin}}]
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] of [llength $spare_flop_pins] spare flops reached by no clock of the $mode mode,\
                    such as [lindex $unclocked 0]"
}

# In shift mode scan_clk must reach every register and SRAM clock pin
if {$mode eq "shift"} {
  set all_sinks [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend all_sinks $pin
    }
  }
  set reached [dict create]
  foreach sink $sinks(scan_clk) {
    dict set reached [lindex $sink 0] 1
  }
  set missed [lmap pin [lsort -unique [lmap pin $all_sinks {get_full_name $pin}]] {
    expr {[dict exists $reached $pin] ? [continue] : $pin}
  }]
  if {[llength $missed] != 0} {
    lappend failures "scan_clk misses [llength $missed] clock pins, such as [lrange $missed 0 2]"
  }
}

puts "Clock trees, $mode mode, $corner corner, parasitics $parasitics, without derates"
puts [format "%-18s %6s %11s %9s %7s  %s" clock sinks earliest_ps latest_ps skew_ps "latest sink"]
puts [join [concat $rows $port_rows] \n]
if {[llength $spare_flop_pins] > 0} {
  puts [join $spare_rows \n]
}
set figures [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $worst_insertion $insertion_limit_ps \
               $worst_skew $skew_limit_ps]
if {[llength $failures] > 0} {
  puts "FAIL clock trees $mode $corner: $figures, [join $failures {, }]"
  exit 1
}
puts "PASS clock trees $mode $corner: $figures"
