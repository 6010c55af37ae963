# Constraints for synthesis, placement, clock tree and routing, sourced after a grade file. Both
# modes' clocks are defined and scan_mode and scan_en are left free, so the tools repair
# functional and shift paths together.
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/core_domains.sdc
source $constraints_dir/scan.sdc

# Clock muxes
# scan_clk and the functional clocks meet only at the clock muxes, which
# scan_mode switches statically, so they never time against each other.
set_clock_groups -physically_exclusive -group {core_clk cap_clk cfg_clk} -group {scan_clk}

# cap_clk and cfg_clk
# No functional path joins these two clocks. Scan paths between their
# flops are active only in shift mode, where scan_clk times them.
set_false_path -from [get_clocks cap_clk] -to [get_clocks cfg_clk]
# The same holds in the other direction.
set_false_path -from [get_clocks cfg_clk] -to [get_clocks cap_clk]

source $constraints_dir/common.sdc

# ECO margin
# A metal-only ECO on the holding registers, the settings or the counters adds a spare gate and up
# to 30 um of wire, about 50 ps at SS, and cannot resize the cells around it. The flow asks these
# core_clk registers for that much setup slack on top of the specification's, as more setup
# uncertainty at their clock pins; sign-off times them with the specification's uncertainty.
set eco_registers [get_cells -quiet -filter "is_sequential == true" {u_record_queue.g_hold* u_record_queue.hold_*
  u_record_queue.drops_* u_record_queue.*_inc* u_regs.*}]
if {[llength $eco_registers] > 0} {
  set_clock_uncertainty -setup 80 [get_pins -of_objects $eco_registers -filter "is_clock == true"]
}

source $constraints_dir/ports_func.sdc
source $constraints_dir/scan_ports.sdc

# Scan enable
# The tester switches scan_en at mid-period of scan_clk, like the scan pins.
set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 5000 [get_ports scan_en]
