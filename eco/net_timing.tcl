# Arrivals of every net and clock pin of the routed layout at one corner, in the func mode
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc time_of {object property} {
  if {[catch {get_property $object $property} value] || $value in {"" INF -INF}} {
    return -
  }
  return [format %.1f $value]
}

set out [open $::env(OUT) w]
puts $out "# $::env(CORNER), func mode, times in ps from the launching edge at its clock source"
puts $out "# net NAME LATEST EARLIEST SETUP_SLACK (driver pin or input port)"
puts $out "# clock INSTANCE LATEST EARLIEST (rising edge at the clock pin of a flop or clock gate)"
puts $out "# data INSTANCE SETUP_REQUIRED HOLD_REQUIRED SETUP_SLACK HOLD_SLACK (D pin of a flop)"
puts $out "period core_clk [format %.1f [get_property [get_clocks core_clk] period]]"

set nets 0
foreach cell [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    # An output left open (such as SN of a full adder) has the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set late [time_of $pin arrival_max]
    if {$late eq "-"} {
      continue
    }
    puts $out "net [get_full_name $net] $late [time_of $pin arrival_min] [time_of $pin slack_max]"
    incr nets
  }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    set late [time_of $port arrival_max]
    if {$late ne "-"} {
      puts $out "net [get_full_name $port] $late [time_of $port arrival_min] [time_of $port slack_max]"
      incr nets
    }
  }
}

# Clock and data pins of sequential cells, spares included
set sequential 0
foreach cell [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set clock [get_pins -quiet $name/CLK]
  if {$clock ne ""} {
    puts $out "clock $name [time_of $clock arrival_max_rise] [time_of $clock arrival_min_rise]"
  }
  set data [get_pins -quiet $name/D]
  if {$data ne ""} {
    puts $out "data $name [time_of $data required_max] [time_of $data required_min] [time_of $data slack_max] [time_of $data slack_min]"
  }
  incr sequential
}
close $out
puts "Net timing: $::env(CORNER), $nets nets, $sequential sequential cells"
