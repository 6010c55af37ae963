# Functional mode of alfreton_cte, sourced after a grade file
set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/core_domains.sdc

# Mode selection
# Functional mode holds the scan controls low, so every clock mux passes its
# functional clock and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low through the whole functional mode.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/common.sdc
source $constraints_dir/ports_func.sdc

# Scan ports
# scan_en is 0, so no scan_in pin reaches a flop, and scan_mode holds every
# scan_out pin at 0. Delays are given anyway so that every port is
# constrained. The tester holds scan_in steady in functional mode, so it is
# taken to change 100 ps after the mean arrival, which keeps the SI pins'
# hold checks from asking for buffers on a path that never carries data.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 100 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 100 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 100 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_outputs
