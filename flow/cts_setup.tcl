# Clock tree set-up: wire estimate and SRAM clock pins

# The platform prices clock wires at about 51 ohm/um, while the tree is routed on M4 to M7,
# which M5 stands for at 19 ohm/um. The stock figure builds a tree far slower than the
# routed one.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_clk
# The port gets one buffer, which drives the three clock muxes side by side, so that scan_clk
# reaches them together. Left alone, the tree builder buffers the port net to make up for the
# small trees being early, which helps shift mode only. The trees are balanced behind the
# muxes instead, for both modes, and the two nets are kept as they are.
set port_box [[lindex [[$block findBTerm $::env(CTE_SCAN_CLOCK)] getBPins] 0] getBBox]
set scan_buffer [insert_buffer -net [get_nets $::env(CTE_SCAN_CLOCK)] -buffer_cell $::env(CTE_CLOCK_BUFFER) \
                   -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu)}]] \
                   -buffer_name scan_clock -net_name scan_clock]
set scan_nets [list $::env(CTE_SCAN_CLOCK)]
foreach iterm [[$block findInst [get_full_name $scan_buffer]] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend scan_nets [[$iterm getNet] getName]
  }
}
set_dont_touch [get_nets $scan_nets]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, and every SRAM input would then need hold buffers. The pins leave the clock net
# here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(CTE_SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts setup: [$inst getName] has no clock on $pin"
    }
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "CTS setup: [llength $::sram_clock_pins] SRAM clock pins set aside"
