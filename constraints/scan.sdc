# Scan clock and scan ports of alfreton_cte, sourced by shift.sdc and
# flow.sdc.

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Scan ports
# The tester drives and strobes the chains at mid-period of scan_clk, so
# an input changes half a period after the edge.
set_input_delay -clock scan_clk -max 5000 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 5000 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 5000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0 [get_ports {scan_out[*]}]
