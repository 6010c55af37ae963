# Latest arrival of every net's driver pin at one corner, from the routed layout and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# net, latest arrival of its driver in ps (SS, func mode), from flow/net_arrival.tcl"
set count 0
foreach cell [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # Pins that no timed path reaches (tie cells, filler outputs) have no arrival
    if {[catch {get_property $pin arrival_max} arrival] || $arrival in {"" INF -INF}} {
      continue
    }
    if {[catch {get_full_name $net} name]} {
      puts "net of [get_full_name $pin]: $name"
      continue
    }
    puts $out "$name [format %.1f $arrival]"
    incr count
  }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    set arrival [get_property $port arrival_max]
    if {$arrival ni {"" INF -INF}} {
      puts $out "[get_full_name $port] [format %.1f $arrival]"
      incr count
    }
  }
}
close $out
puts "Net arrival: $count nets"
