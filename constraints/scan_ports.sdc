# Scan ports of alfreton_cte, from the mean arrival of scan_clk. Sourced after clocks, case
# analysis and loads by the shift and flow constraints.
source /opt/signoff/sdc.tcl

# The tester drives and strobes the chains at mid-period of scan_clk, so
# an input changes half a period after the edge.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 5000 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 5000 $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs
